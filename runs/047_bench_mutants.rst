047 Bench checks for surviving mutants
======================================

The mutants that survived run 045's bench were read one by one
(``signoff run ... --only mutants`` at both levels, ``build/signoff/mut_slice``
and ``mut_top``) and the bench gained three checks (commit 9847734):

- an increment watch, which fits the rises of each ``rx_clk_N`` between two
  J1s to one accumulator and fails when no increment fits or when two
  neighbouring windows differ by more than 64;
- a slip watch, which follows each channel's add payload against its line
  and allows only whole bytes left out, as a capture FIFO overflow leaves;
- the channel masks read a second time, in reverse order.

``drop_loss`` now starts its slow bus at a receive VC-3 of channel 1 and
runs channel 1's line 4% fast during the all-ones frames, and requires
the capture overflow event, no underflow event and a gap in the add
payload.

The results after the change are given in the following table.

======================================  ==================  ==================
figure                                  hb_chan             hingeback
======================================  ==================  ==================
bench                                   8 of 8              21 of 21
lines / branches covered                100% / 100%         99.76% / 99.03%
mutants caught (all)                    28 of 30            28 of 30
control mutants caught                  19 of 20            18 of 20
bench wall time, four runs              43 s                44 s
======================================  ==================  ==================

Killed by the new checks: the demapper's fill sample with ``pop_q``
inverted (the increment moved by 126.8 at one J1, where 64 is allowed),
the capture FIFO's read pointer Gray bit 0 stuck at 1 (the add payload is
then not the line with whole bytes left out), and the top's channel
write decode inverted for channel 3 (a second read of ``CHAN_MASK``
returned 0x0000000c for 0x0000006f). The increment check was seen to fail
on the demapper mutant by a run of ``drop_loss`` on sign-off's mutated
copy, and to pass without it.

Survivors, with the reason that no test was added:

- slice, ``hb_desync.v``, the offset update flop without reset: the reset
  synchronizer holds the core reset for at least two clocks, in which the
  fill sample is 0, so the flop is cleared anyway in functional mode;
- slice, ``hb_capture.v``, ``ready_core`` stuck at 1 in ``fifo_valid``:
  it differs only in the one core cycle after a line-side reset, where
  the interface allows at most one capture underflow event either way;
- top, ``hb_clock_gate.v``, channel 12's increment clock gate clock
  inverted: the increment loads one core cycle early once a frame, which
  the pins give no reference for;
- top (control), ``hb_regs.v``, the snapshot load inverted for
  ``snap_recentre``: the runs re-centre every channel's transmit store at
  once, so the report's channel order does not show it.

The slice's figures come from ``signoff run signoff/hb_chan.toml --only
bench,coverage,mutants`` after the change (``build/signoff/mut_slice_after``,
4,574 s at ``-j 3``); two further slice mutants were proved equivalent by
the command, and one control survivor (the demapper's ``rx_j1`` term of
``byte_valid``, stuck at 0) differs only at the first J1 after a reset,
which carries no data bits.
The frozen top's and slice's whole runs (045) read a bench between the two
versions and are not used for these figures. Run 046 (ECO chip) read the
new bench: 28 of 28 runs, 28 of 30 mutants.
