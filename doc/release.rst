Release 1.0
===========

Release 1.0 is not made. This page lists what it would hold and where each
part stands at commit 68338d1.

Signed off
----------

- The slice ``hb_chan``: whole ``signoff run`` SIGNOFF PASS (27 checks) and
  ``--release`` SIGNOFF PASS (28 checks), on the build of run 043.
- The frozen chip ``hingeback``: whole ``signoff run`` SIGNOFF PASS (30
  checks) and ``--release`` SIGNOFF PASS (31 checks), on the build of run
  043 (``make signoff`` from a clean checkout at commit b2d3733, 67
  minutes; the same figures at commit 6bb2dac in 171 minutes).

Hand-off files
--------------

``make handoff-frozen handoff-slice`` built 59 files for each (GDS with seal
ring and fill, LEF, Liberty at three corners, netlists with and without
supply pins, SPEF at each sign-off corner, SDC for each mode, timing
reports of both modes at three corners, IR-drop reports of VDD and VSS,
and a manifest with checksums and the commit). Excerpts are in
``runs/handoff/``. ``build/`` is not committed; the targets rebuild them.

Open
----

- The ECO chip fails its whole sign-off run (run 044): equivalence and the
  RTL comparison on 96 registers of the new logic, two ECO gate-level runs,
  setup (-2.422 ns) and slew (6 pins). It has no release run and no
  hand-off files.
- ``make signoff`` does not build the ECO chip.
- The ECO's bench takes 130 s, over the 40 s budget of a bench.
- Surviving mutants: three at the top and four at the slice (run 043).
- The stricter antenna deck marks one gate inside an SRAM macro at a ratio
  of 204.1 against 200 (not part of sign-off).
- The E3 C-3 byte layout rests on one secondary transcription of ITU-T
  G.707, clause 10.1.2.2.
