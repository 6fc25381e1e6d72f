054 Bench checks for the top's surviving control mutants
========================================================

Two control mutants of the top survived the bench of runs 047 to 052: the
bus reset multiplexer's ``rst_n`` input stuck at 0 (it is selected only in
test mode, and the runs raised ``test_mode`` only while ``rst_n`` was low),
and the snapshot load inverted for ``snap_recentre`` (the runs re-centred
every transmit store at once). The bench of commit 332a3d7 added two
checks:

- ``resets`` ends in capture mode (``test_mode`` high, ``scan_en`` low).
  ``rst_n`` then releases every domain directly and the bus domain runs on
  ``core_clk``, so a C1 mark on the drop pins must restart the add frame
  five core cycles later, with every TU-3 in TU-AIS and ``add_par`` odd.
- ``drop_loss`` holds channel 6 in ``CORE_RESET`` through the drop clock
  pause, so that its transmit store alone does not overflow, and requires
  the transmit re-centre event on channel 5 and none on channel 6.

Both checks were seen to fail on hand-mutated copies and to pass on the
RTL. Sign-off's draw with that bench (run 054 at the top, run 055 on the
ECO chip) caught both, but a third control mutant that run 047 had caught
then survived: the receive store's ``starved`` term stuck at 0 in
``u_rx_store_e2`` (channel 8). Run 047 had caught it only because channel
8's store happened to run empty in the pause; the extra register accesses
moved the pause by a few microseconds, and channel 8's store then kept
bytes through it.

The bench of commit 1a939a1 clears the store re-centre events of every
channel before the pause, and requires a receive re-centre on every
channel but 6 after it. The pause (about 29 us with its register reads)
outlasts a full receive store (120 bytes at the VC-3 byte rate, 19.8 us),
so every store that is not held must run empty. On sign-off's mutated copy
of run 054 the check fails with the mutant and passes without it:

::

    ERROR at 1956.069 us: receive store emptied by the drop clock pause:
      CHAN_EVENT of channel 8 is 0x255, bits 0x020 must be set and 0x000 clear

The results of runs 054 and 055 (bench of commit 332a3d7, ``signoff run
... --only bench,gatesim,coverage,mutants``) are given in the following
table, beside runs 047 and 050 with the bench before it.

==================================  ===============  ===============  ===============  ===============
figure                              top, run 047     top, run 054     ECO, run 050     ECO, run 055
==================================  ===============  ===============  ===============  ===============
bench runs                          21 of 21         21 of 21         28 of 28         28 of 28
gate-level runs                     8 of 8           8 of 8           22 of 22         22 of 22
lines / branches covered            99.76 / 99.03%   99.88 / 99.31%   99.77 / 99.06%   99.89 / 99.33%
mutants caught (all)                28 of 30         28 of 30         28 of 30         28 of 30
control mutants caught              18 of 20         19 of 20         18 of 20         19 of 20
bench simulation (s)                44               52.0             177              176.9
==================================  ===============  ===============  ===============  ===============

Run 056, the slice with the bench of commit 332a3d7, was stopped when
that bench changed. Runs 057 (top), 058 (ECO chip) and 059 (slice, without
``gatesim``) repeat these checks with the bench of commit
1a939a1. Their results are given in the following table.

==================================  ===============  ===============  ===============
figure                              top, run 057     ECO, run 058     slice, run 059
==================================  ===============  ===============  ===============
bench runs                          21 of 21         28 of 28         8 of 8
gate-level runs                     8 of 8           22 of 22         --
lines / branches covered            99.88 / 99.31%   99.89 / 99.33%   100 / 100%
mutants caught (all)                28 of 30         28 of 30         28 of 30
control mutants caught              20 of 20         20 of 20         19 of 20
bench simulation (s)                54.8             172.1            42.2
==================================  ===============  ===============  ===============

Every control mutant of the top and of the ECO chip is now caught. The survivors at the top
are ``hb_mapper``'s group bit 3 stuck at 0 (equivalent, since the group
counts only to 16) and channel 12's increment clock gate with its clock
inverted. At the slice they are those of run 047: the desynchronizer's
offset update without reset, the capture FIFO's ready term, and the
demapper's ``rx_j1`` term of ``byte_valid`` (control), each with its
reason in the bench's notes.
