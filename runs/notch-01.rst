notch-01: notch patches found on the routed layout
==================================================

The finish stage of 9c23c56 drew a list of metal patches that named one routed layout: one
Metal2 rectangle on net ``_15513_`` for the M2.b place of engine-route-20 (0.2099 um against
0.21 um, within one net), checked against the net's wire points and stopping the stage where
they were not there. A build whose routing differs would have stopped in its finish stage, and
a build whose routing draws a new notch elsewhere would have reached sign-off with it. 8b963f3
replaces the list with a measurement of the routed layout itself (``flow/scripts/
notch_patches.py``, driven by ``flow/scripts/notch_patches.tcl``): KLayout reads the routed DEF
with the level's LEFs, merges each of Metal2 to TopMetal1, measures space and notch as the kit's
deck does (Mn.b 0.21 um, TM1.b 1.64 um, Euclidean), and gives each place within one net the
smallest of a few candidate rectangles that clears it, adds no Mn.a, Mn.b or Mn.e place within
1.5 um and comes within the space of no other net. The patched layer is measured again, and the
final DEF once more before the database is written.

What was run
------------

``klayout -zz -r flow/scripts/notch_patches.py`` on DEFs written from these databases, at
8b963f3's script (35 s a level):

=================================================  ======================================================
Layout                                             Result
=================================================  ======================================================
engine-route-21's routed database before its       Metal2: 1 place, 0.2099 um at (3336.957, 421.362) on
finish stage (``13_eco4.odb``; the M2.b place of   ``_15513_``; patch (3336.380, 421.115) to
engine-route-20, drawn again by its hold round)    (3337.060, 421.405); no place left. Metal3 to
                                                   TopMetal1: none
engine-route-21's final DEF (with 9c23c56's        none on any layer
patch)
engine-route-19's final DEF                        none on any layer
reasm-route-11's final DEF                         none on any layer
the routed DEF above with a rectangle added to     stops with no list: "Metal2: 0.1000 um ... between
another net 0.1 um from ``_15513_``'s wire         nets ['_15513_'] and ['_00000_', '_15660_']: not one
                                                   net"
=================================================  ======================================================

The first candidate, the rectangle that the place's two edges span, left a place at the new
corner; the one taken is the bounding box of the two shapes that hold the edges (the wire that
ends at y = 421.34 um and the via beside it), a little smaller than 9c23c56's hand-drawn
rectangle, (3336.38, 421.14) to (3337.06, 421.585).

The finish stage and GDS of 8b963f3 ran on a copy of engine-route-21's tree (its routed database
as input, 4 threads): one patch as above, the final DEF measured again with no place. The kit's
Metal2 rules (M2.a, M2.b, M2.e as its deck writes them) on a 21 x 20 um clip of the new stream
around the patch find no place, as on engine-route-21's stream.

Sign-off's drc check on that copy (``signoff run --only drc``): the first run, at 4 jobs beside
the clean build below and a layout comparison of the two streams, lost its deck runs to the
machine's memory (``klayout exited with -9``; the kernel's log names the killed KLayout
processes) and failed for that reason alone. A second run at 2 jobs, with its processes marked
first in line for the kernel's memory limit, lost its combined extra deck the same way beside
the clean build's third ECO round and a CI run, and was stopped before its back-end deck ended.
The clean build's top (engine-route-22) wrote a stream equal byte for byte to this copy's, so
its own sign-off run judges the patch.

The partition of the clean build that began at 8b963f3 (reasm-route-12) ran the new finish
stage: no place on any layer, and a stream equal byte for byte to reasm-route-11's.
