Release 1.0
===========

Release 1.0 is not made. This page lists what it would hold and where each
part stands after runs 045 to 050.

Signed off
----------

- The slice ``hb_chan``: whole ``signoff run`` SIGNOFF PASS (27 checks) and
  ``--release`` SIGNOFF PASS (28 checks), on the build of run 043.
- The frozen chip ``hingeback``: whole ``signoff run`` SIGNOFF PASS (30
  checks) and ``--release`` SIGNOFF PASS (31 checks), on the build of run
  043 (``make signoff`` from a clean checkout at commit b2d3733, 67
  minutes; the same figures at commit 6bb2dac in 171 minutes, and again
  on a new machine at commit 20d2b6f in 174 minutes, run 045).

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

- The ECO chip is signed off by its whole run (run 050, SIGNOFF PASS, 31
  checks), on the layout of the stage's second round (run 049), whose
  first route and extraction came from run 046. Its hand-off files are
  built (``make handoff-eco``, 59 files); its ``--release`` verdict is not
  recorded.
- ``make signoff`` builds the ECO chip after the other levels, but has not
  run in one piece with it.
- The ECO's bench runs take 177 s in all, over the 40 s guidance.
- Surviving mutants: two at the top and two at the slice, each with its
  reason in ``tb/README.rst`` (run 047).
- The stricter antenna deck marks one gate inside an SRAM macro at a ratio
  of 204.1 against 200 (not part of sign-off).
- The E3 C-3 byte layout rests on one secondary transcription of ITU-T
  G.707, clause 10.1.2.2.
