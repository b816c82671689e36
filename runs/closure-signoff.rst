Sign-off from a clean checkout after closure
============================================

``make signoff`` ran once on a fresh clone of commit ``fe8e5b9`` with an
empty build folder and an empty HOME, and took 86 minutes. It rebuilt both
levels from synthesis to GDS and views, ran the sign-off command on the
partition and then on the top, and then the project's own checks. The
layouts include the blocks placed on the tracks in the floorplan
(``runs/flow-steps.rst``), the scan reset constraints
(``runs/test-mode-reset.rst``) and the bump position with a VDD bump on the
slice's origin (``runs/reduce_slice-drop.rst``)::

    SIGNOFF PASS reduce_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  ir           0 of 2 items passed, 1989 s
            fail drop/VDD: 3.5091 % (at most 2), 24.6 mV at u_partition0 (53.904, 101.098)
            fail drop/VSS: 3.4379 % (at most 2), 24.1 mV at u_partition3 (326.496, 101.084)
    SIGNOFF OPEN reduce_slice (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

==========================================  ===========  =================  =================
Figure                                      Partition    Top, before        Top, ``fe8e5b9``
==========================================  ===========  =================  =================
Setup slack, all modes, SS                  +27.0 ps     +79.1 ps           +90.0 ps
Hold slack, all modes, FF                   +14.2 ps     +12.4 ps           +13.6 ps
Power at the workload (sign-off's model)    54.95 mW     268.8 mW           268.9 mW
Static drop at sign-off's load, VDD, VSS    0.26%        3.52%, 4.16%       3.51%, 3.44%
Router violations, DRC, LVS                 0, pass      0, pass            0, pass
==========================================  ===========  =================  =================

The partition's layout is the one that passed before, byte for byte. The
top's "before" column is ``signoff-t08`` at commit ``3ff4577``. The own
checks passed, scan shift through all 24 chains on the placed and final
netlists, the reset check, cell use (SLVT 3.1%, hold buffers 2.0% over the
slice), the clock figures of both levels (top at SS: insertion 439.3 ps,
skew 60.7 ps, port registers 20.1 ps from the mean) and the floorplan
check, except flat timing. Flat timing passed every mode and corner but
capture at SS, which misses by 13.96 ps inside each partition, as
``runs/test-mode-reset.rst`` describes. The failing check stopped the
make run before the drop check, which was then run on the same build
folder (8 minutes) and passed: 2.55% on VDD and 2.50% on VSS with both
levels added, and the top's own 15.53 and 15.17 mV within its share of
17.5 mV. ``make signoff`` now runs every own check even when one fails.

The sign-off record of both levels (``runs/signoff.csv``) was then renewed on
the same build by ``signoff run`` with ``--record`` for the placement, size,
routing, slack, power, constrained and exceptions checks, which all passed.

A CI trial (``.ci/run``) on a fresh clone of the same commit with an empty
HOME passed all 15 checks in 49 minutes.
