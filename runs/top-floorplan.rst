Top floorplan and placement
===========================

The top (``flow/reduce_slice/floorplan.tcl``) stands the four partitions in a
row with channels of 11.99 um, as wide as the 12 um limit allows on the
placement grid, and one channel's width again at the west and east ends. The
die is twice as wide as it is high. Above and below the row are the north
strip (tag tracker, read-request issue, group tables) and the south strip
(request input, lookup, tag metadata, result FIFO, result output, TAP and
BIST). The south strip holds a row of turned memories, each result FIFO
centred below its partition with its pins towards the partition, and the
tag metadata between the first two. The height left over is shared between
the strips by the register area of their units, the only cells that keep
their unit's name in the netlist. Runs ``place-t01`` to ``place-t07`` in
``runs.csv`` decided the strip height and the placement options; slack is
at the slow corner with ideal clocks, and the partitions are timed by the
views written from their placed database.

North strip
-----------

With partitions of 68.04 by 133.92 um the die came out at 333.72 by
166.86 um and left 13.5 um to the north strip (``place-t01``). The tag
tracker packed into 60 um of it and over the partitions beside it::

    tns max -94.74
    worst slack max -69.54
    u_tag_tracker.pick_mask[1]$_SDFFE_PP0P_  -69.5  ... <- u_tag_tracker.chosen_tag[1]$_SDFFE_PP0P_/QN
    [INFO GRT-9010] 361 gcell edges exceed the adjusted capacity by 383 tracks; all have free tracks.

303 of the congested edges were horizontal, all between x = 180 and 240 um
and y = 130 and 170 um. Spreading the placement (target density 0.45 and
routability-driven placement, ``place-t02``) took the overflow down to 62
edges, but the tracker then stretched along the strip and its header check
missed by 155 ps. The strip was too low for the tracker, so the partitions
were made wider and lower, which makes the 2:1 die taller: at 72.36 um the
north strip grew to 25.65 um and the tracker met timing (``place-t03``).

The first synthesis at three members per cycle made the partition taller
again and the north strip fell to 16.2 um, with the BIST controller's idle
detection from the tracker's busy bits at -20.9 ps (``place-t05``). Since
then the partition's width is derived from a budget of 50 um for both strips
together (``slice_strips`` in ``flow/common.tcl``), which gave a die of
368.39 by 184.19 um with a north strip of 26.24 um and a south strip of
23.76 um (``place-t06``). The tracker then packed around the crossbar header
pins above the middle channel and left 202 edges over capacity; placement
that is routability-driven (``place-t07``) spread it for 6 ps of slack.

==========  ===============  ===========  ========  ========  ========
Run         Die, um          North, um    WNS, ps   TNS, ps   Overflow
==========  ===============  ===========  ========  ========  ========
place-t01   333.72 x 166.86  13.50        -69.5     -94.7     361
place-t02   333.72 x 166.86  13.50        -155.1    -5966.3   62
place-t03   351.00 x 175.50  25.65        -38.5     -87.8     20
place-t04   351.00 x 175.50  25.65        24.4      0         25
place-t05   351.00 x 175.50  16.20        -20.9     -55.0     28
place-t06   368.39 x 184.19  26.24        63.4      0         202
place-t07   368.39 x 184.19  26.24        57.1      0         44
==========  ===============  ===========  ========  ========  ========

``place-t03`` failed only on the scan output of partition 3, whose chain
ended far from the pins, since chains then ran in a serpentine over the whole
level. Chains now run out along the lower half of their slice of rows and
back along the upper half, so that both ends lie at the west edge
(``place-t04``). In ``place-t07`` the worst path is that same scan output of
partition 3 to the west edge, with 57.1 ps to spare.

Scan balance
------------

The top has eight chains and each partition four, as ``reduce_pkg`` sets.
With the partitions at two members per cycle (2,787 flops) the top's chains
of 844 flops were 13.2% over the average of 745.6 and failed the 10% rule;
at three members per cycle the partitions' chains are 860 and 861 flops, the
average over the 24 chains is 854.8 and the longest is 0.7% over it.

Checks
------

The early sign-off run on the DEF of ``place-t07`` passed its five groups
(lock, placement with taps, exceptions, constrained, sdc) with the verdict
SIGNOFF PARTIAL.

Not run
-------

No clock tree, detailed route or DRC was run at this stage, and hold is with
ideal clocks. The remaining overflow lies at the crossbar header pins above
the middle channel, on edges that still have free tracks. The partitions'
views come from their placed database, before their clock tree.
