081 Defect mends of revision 1.1 in RTL
=======================================

Seven defects of release 1.0, all seen at the chip's pins or read from the
files, are mended in the revision's RTL (Specification, section 9.10):
the receive trace, REI above 8, transmit store overflow after a drop clock
pause, line bits dropped after ``LINE_RESET``, J1 marks before the first
C1 mark, the AIS and LOP crossing and the SPI read data load. Release
1.0's RTL is unchanged and keeps them.

The first mend of the mapper started as soon as the bits on hand reached
target, at any cycle. The locked bench then failed three runs:

::

    fail run/test=workload: BENCH FAIL (12 errors), after: ERROR at 1507.751 us: workload:
        CHAN_EVENT of channel 1 is 0x084, bits 0x004 must be set and 0x380 clear
    fail run/test=eco_off: BENCH FAIL (2 errors), after: ERROR at 2849.911 us: eco_off, after
        the alarm: channel 9 not carrying traffic after 600 us (add 1, receive 0)

A start away from a decision point leaves the fill off target by the
row's swing (up to about 30 bits in DS3 and 20 either way in E3), which
justification corrects by one bit a row, so the capture FIFO overflowed.
The mapper now adds up the fill's expected rise since the last decision
point, the line bits of each byte slot (7.31 in DS3, 5.62 in E3) less the
data bits it takes, and starts at the first slot where the bits on hand
reach target plus that rise. Before the first frame the bytes above target
are still dropped.

The results on the revision's RTL are given in the following table.

=============================================  ==================================================
check                                          result
=============================================  ==================================================
locked bench, ``--only design,bench``          PASS, 28 of 28 (722 s, runs 259 s in all)
own defect runs, ``make lp-defects``           10 of 10 pass on the revision, all 10 fail on
                                               release 1.0's RTL with their lines
listed miss ``trace_late``                     BENCH FAIL (8 errors) on both RTL sets
gating proof, ``make lp-equiv``                PASS, 12 units (``hb_ptr_interp`` 1,404 registers,
                                               2,589 points), and ``lp-equiv-fails`` fails as
                                               required (120 of 1,977 points of ``hb_regs``)
floorplan check, top at ``2_floorplan``        PASS (the netlist before the top's mends)
floorplan check, failing cases                 wrong top layer, missing top database and the
                                               slice's database as the top's all fail
=============================================  ==================================================

The gating proof's reference is now the ECO chip's RTL with the same
mends written in its ungated form (``rtl/lp/mends.patch``). With the ECO
chip's RTL alone as reference, the proof fails on the mapper's new
register (``LP_EQUIV FAIL hb_mapper register rise[0] is new``).

The crossings check was run with the revision's new entries on the
database of the top's floorplan synthesized before the ``hb_regs`` mend
(``signoff run --only crossings``, variant pointing at that database). It
fails on the AIS and LOP levels, which the true entries no longer list as
a clean synchronizer crossing:

::

    FAIL  crossings    12 of 16 items passed, 19 s
        fail unlisted/func: 24 crossings with no [[crossing]] entry: u_ptr_interp.entry_q[694]
            (drop_clk) to u_regs.u_lop_sync.sync_meta[9] (core_clk).

That database has no stitched chains, so the same run also lists 6,130
unstitched shift-mode crossings, which say nothing of the mend. The SPI
read data entry passes the structural check before and after its mend,
because the load was already qualified by the previous request's
acknowledge, so no failing case of the checker exists for it. The
crossings check on the mended design is part of the top's whole run.

The floorplan check at the floorplan stage first failed on 1,159 tie
cells that the floorplan parks at the core's corner, inside the keep-out.
Before global placement the keep-out is now held against fixed cells
only.

Sign-off's CI checks of the top (``--only
lock,design,bench,coverage,mutants``, four jobs, 71 minutes) passed on
the mended RTL: coverage 3 of 3, and mutants 26 of 30 and the control
draw. One survivor is new: bit 4 of the interpreter's report sum held at
0, which only a window with 16 errors shows. The own run ``rei_sum`` was
added for it. It inverts all eight B3 bits, passes on the revision's RTL,
and fails on a copy with that fault (``B3 counter reads 136, expected
168``). The slice's mutants are in run 082.

Not run here: any check of the receive side after a drop clock pause.
