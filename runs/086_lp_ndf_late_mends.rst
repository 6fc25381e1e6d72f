086 NDF after a moved add frame, and the last window's data
===========================================================

Two more defects of release 1.0 were seen at the pins. The pointer
generator kept a pending NDF across a C1 mark that moved the add frame,
so the first frame after the mark sent an offset measured in the old
frame, where no J1 lay. And the late J1 mend of run 084 had to be shown
to keep the receive data right, since it now writes the payload bytes
after the H2 that leaves NORM into the receive store.

RTL
---

A frame mark that moves the add frame, one at which the slot counter
would not have reached its restart slot anyway, now clears every
channel's pending NDF flag in ``hb_ptr_gen``. No J1 check is judged at a
mark, so the next J1 read is measured again against the moved frame and
sent with NDF from there. ``rtl/lp/mends.patch`` carries the same change
in the ECO chip's ungated form (commit d249eca).

Own runs
--------

The frame testbench got two runs that judge every NDF on the add bus.
Each channel sends a transmit trace of tagged bytes, so the byte at the
NDF's offset must be a trace byte of that channel, and the next three
frames must carry normal NDF with the same pointer and the next trace
bytes there. A new testbench, ``hingeback_late_tb``, sends a PRBS in DS3
C-3s at pointers 680 to 764 and checks every data bit of the NORM
windows on ``rx_data_N``, those after the last H2 included, and the data
after recovery. The runs fail on release 1.0's RTL with these lines:

::

    ERROR at 510.773 us: ndf_before_c1: ch4 NDF to offset 210 (H1 0x98, H2 0xd2) at 476.669 us, and the byte at that offset is 0xc0, not a J1 (trace bytes 0x05 to 0xf5)
    ERROR at 1169.379 us: round 0, BUS_RESET released 34.1 us ahead of C1: ch4 NDF to offset 727 (H1 0x9a, H2 0xd7) at 1050.865 us, and the byte at that offset is 0x00, not a J1 (trace bytes 0x05 to 0xf5)
    ERROR at 1569.229 us: channel 1 (pointer 697): 0 of the 621 data bits sent after H2 of the last NORM window reached rx_data_1 in order

Both NDF runs also fail on run 084's RTL, which has every other mend,
with the same lines (2 and 12 errors). The results on the revision's RTL
(commit 476a607) are given in the following table.

=============================================  ==================================================
check                                          result
=============================================  ==================================================
locked bench, top                              PASS, 28 of 28 (764 s, ``--only lock,design,bench``)
own defect runs, ``make lp-defects``           16 of 16 pass on the revision, all 16 fail on
                                               release 1.0's RTL with their lines
own run ``line_stop_reset`` and its fault      passes, and fails on the faulty capture FIFO
listed misses ``line_stop``, ``late_lop_odd``  BENCH FAIL (1 and 20 errors)
gating proof, ``make lp-equiv``                PASS, 12 units
=============================================  ==================================================

``late_lop_odd`` enters LOP after an odd number of NORM windows, so the
last byte written opens a 16-bit receive store word. The store reads
words whole, and that byte is dropped at its re-centre on 10 channels
(``rx_data_1 line bit 50807 reads 1, expected 0``). Release 1.0's RTL
drops the byte at offset 679 in the same way. The run stays in as a
listed miss. ``late_lop_data`` and ``late_ais_data`` enter the alarm after
an even number of windows.

The runs do not check justifications after an NDF, E3, the output while
the store runs out, or the settle time after LOP, which the documents do
not give (the late runs allow three frames).

Slice mutants at a release
--------------------------

At a release only the slice's own bench, the locked chip bench with its
four runs, counts toward the mutants bar, and it catches 25 of 30 of the
mended slice's draw. The locked bench's seven ``eco_*`` runs were tried
against the survivors on the mutant build of run 083's slice draw
(``+signoff_mutant=N``, 49 runs): with no mutant each run passes, and
none of them fails on survivors 8, 12, 16, 19 and 29 or on control
survivor 96. Adding them to the slice's bench would therefore not reach
the bar, and they were not added. The slice keeps its extra bench, and
has no ``--release`` run.

Sign-off's CI checks of the top (``--only
lock,design,bench,coverage,mutants``, 6 jobs, 53 minutes) pass on the
revision's RTL: lines 99.89% and branches 99.17% covered, mutants 26 of
30 and 20 of 20 control. The survivors are those of run 082's draw:
``pointer_value`` not reset in ``hb_ptr_gen``, two in the mappers'
``group`` and bit 4 of the interpreter's report sum, which ``rei_sum``
catches.
