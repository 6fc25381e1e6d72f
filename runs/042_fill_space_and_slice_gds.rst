042 Fill-to-fill space, and the slice's GDS judged again
========================================================

Run 038 failed the kit's deck on 248 fill-to-fill space markers (MnFil.b,
0.42 µm), 1, 100, 123, 18 and 6 on Metal1 to Metal5, and on the slice's LVS
and levels items, because the slice's GDS had been streamed again after
run 033.

Fill space
----------

Cause: ``fill_metal.py`` gave every free polygon of a tile a lattice of its
own, so squares on either side of a wire's end could come closer than the
0.5 µm that the script keeps between squares of one lattice, down to
0.41 µm corner to corner.

The first fix put every polygon of a tile on the tile's lattice. It left no
pair under 0.42 µm, but a shared lattice fits few squares into the narrow
gaps between routed wires, and Metal2's worst 800 µm window on the final
layout fell from 31.41% to 25.63% (``density_map.py``), 0.63 points above
the 25% limit.

The fill now keeps a lattice for each polygon and afterwards takes out one
square of every pair closer than 0.5 µm, Euclidean, splitting the array
that holds it. The check is repeated, and the script fails if a pair is
left. On the final layout of run 037 it took out 1, 170, 111, 20 and 2
squares on Metal1 to Metal5.

Before sign-off saw it, the result was read with a KLayout space and width
check on the fill datatype, written for this reading only and not part of
the project's checks. On run 038's checked GDS it gave the same counts as
the kit's deck, 1, 100, 123, 18 and 6 markers, and on the new fill it gave
none. Its densities from ``density_map.py`` are given in the following
table.

========  ===========  =============  ============
layer     die (%)      worst window   at (µm)
========  ===========  =============  ============
Metal1    44.92        36.23          0, 0
Metal2    42.01        31.91          1200, 800
Metal3    48.31        32.48          1200, 800
Metal4    50.62        37.39          1200, 800
Metal5    51.16        38.85          400, 400
========  ===========  =============  ============

Sign-off's verdict on this fill
comes from the whole run of ``make signoff``.

The slice's GDS
---------------

The slice's whole run was repeated on the GDS that the top reads (the same
layout as run 033, streamed again): SIGNOFF PASS, 34 checks, setup
+0.919 ns, hold +0.022 ns (shift mode, fast corner), skew 0.067 ns,
3.32 mW, IR drop 0.088%, DRC 0, mutants 26 of 30, coverage 100% of lines
and branches. ``make signoff`` now runs each level's whole run from one
build, so that the top reads the GDS that the slice's run judged.
