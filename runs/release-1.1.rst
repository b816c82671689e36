Release 1.1
===========

Release 1.1 is commit ``2516574``. ``make signoff`` ran once on a fresh clone
of it, with an empty build folder, an empty HOME and ``THREADS=4``, from
07:11 to END_TIME UTC (DURATION minutes). It rebuilt both levels from the RTL to
GDS and their views, ran both sign-off configurations, every own check and
the hand-off. Rows ``signoff-p12``, ``signoff-t12``, ``flat-t08`` and
``handoff-03`` in ``runs.csv``.

Verdicts
--------

::

VERDICTS

MAKE_END

Comparison with the sign-off runs
---------------------------------

The final DEFs of both levels are byte for byte those of the build that
``signoff-p11`` and ``signoff-t11`` signed off (commit ``1359193``), and both
sign-off record checks passed, so every recorded figure lies within 2% of
``signoff.csv``.

FIGURE_TABLE

Acceptance runs
---------------

ACCEPTANCE

Hand-off
--------

HANDOFF

Open at the release
-------------------

The one row of ``signoff/pending``, ``duplicate``, is the listed testbench
miss: a copy of a flit that arrives after the second release of its tag is
summed, and the interface requires members never to answer a read twice.

Outside the pending list: the project's drop check at the specified loads
misses the top's share on VDD (18.08 mV against 17.5 mV at 1.25 times the
workload), while its sum over both levels stays within 3% (2.96%). Mutants
survive at both levels over the bars (``tb/README.rst``). The top's register
banks are not gated.

Not run
-------

The protocol models (``make model``) are outside ``make signoff`` and were
not run. CI is a separate run (README). The hand-off views were not read
into a chip-level flow.
