Hand-off constraints
====================

The project's constraints place port budgets at the slice's mean clock
arrival through the sign-off command's helper, which an integrator's timer
does not have. ``make handoff`` therefore writes the constraints of each mode
and corner out of the session that times the final layout (the top's netlist,
the partitions by their Liberty views, the top's SPEF and the project's
constraints, clocks propagated), with every number and object resolved. Each
file is then read alone into a fresh session that links the final netlist
from Verilog and annotates the same SPEF. The steps are
``flow/handoff_sdc.tcl``, ``flow/handoff.mk`` and
``scripts/handoff_compare.py``.

The first attempt wrote one file a mode, from the slow corner. Read at the
fast corner it gave a worst hold of 7.7 ps against 14.6 ps with the project's
constraints, because the register nearest the mean arrival is another one at
FF (``u_result_output.res_data[198]`` against ``u_status.response_error_count[23]``
at SS) and the input budgets count from it. The files are written for each
corner since.

Comparison
----------

Run ``handoff-01``: the final layouts of both levels rebuilt at commit
``87865bb``, whose DEFs and top SPEF equal those of ``signoff-t09`` (commit
``fe8e5b9``) byte for byte, against sign-off's report of that run.
Worst slack in ps over every check of the mode: register setup, ports and
recovery for setup, and register hold, ports and removal for hold.

=======  ======  ==============  ===============  ===============  =============  ==============  ==============
Mode     Corner  Setup, project  Setup, hand-off  Setup, sign-off  Hold, project  Hold, hand-off  Hold, sign-off
=======  ======  ==============  ===============  ===============  =============  ==============  ==============
func     SS      82.1            82.1             90.0             36.3           36.3            35.9
func     TT      175.7           175.7            182.2            24.6           24.6            24.1
func     FF      231.1           231.1            236.8            14.6           14.6            13.6
shift    SS      728.6           728.6            732.0            36.3           36.3            35.9
shift    TT      822.3           822.3            824.5            24.6           24.6            24.1
shift    FF      873.9           873.9            875.5            14.6           14.6            13.6
capture  SS      82.1            82.1             90.0             36.3           36.3            35.9
capture  TT      175.7           175.7            182.2            24.6           24.6            24.1
capture  FF      231.1           231.1            236.8            14.6           14.6            13.6
bist     SS      82.1            82.1             90.0             36.3           36.3            35.9
bist     TT      175.7           175.7            182.2            24.6           24.6            24.1
bist     FF      231.1           231.1            236.8            14.6           14.6            13.6
=======  ======  ==============  ===============  ===============  =============  ==============  ==============

The hand-off constraints give exactly the project's worst slack in all twelve
cases. Against sign-off, setup is 1.6 to 7.9 ps lower and hold 0.4 to 1.0 ps
higher. Both sessions here read the flow's own extraction, while sign-off
extracts the layout again, which is the likely cause. It was not traced path
by path. The limit of the comparison is 20 ps, the 2% of the period that
sign-off's record check allows.

``make check-handoff-bad`` shows each part failing on a bad input: a file
with the core clock at 500 ps (setup -417.9 ps against 82.1 ps), a file that
sources a path of this machine, and a sign-off report whose func setup at SS
is 100 ps above the hand-off figure.

Not checked
-----------

The files were read only by this project's timer. They use
``-reference_pin`` on ``set_input_delay`` and ``set_output_delay``, which
another timer must support. The Liberty views and the LEF abstract were not
read back into a timing or placement session of a chip top.
