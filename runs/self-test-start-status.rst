Self-test start and status capture
==================================

Two faults of the top's test logic were found against the interface
specification (section "Test access port", and "Memory self-test") and
IEEE 1149.1, and mended in commit ``2be4ba6``.

Start on the falling edge
-------------------------

The start toggle of BIST_CONTROL was clocked on the rising edge of ``tck``
with Update-DR decoded, which is the edge that leaves Update-DR. IEEE 1149.1
updates a data register on the falling edge in Update-DR, and ``tck`` may
stop at 0 in any state. With ``tck`` stopped right after that falling edge no
run started until ``tck`` rose again, so requests went on being served. With
``tck`` running, the rising edge that took the start could come after the
core's reset had ended, so a start whose Update-DR fell in the last cycles of
the reset ran after it. The instruction register was loaded on the same kind of edge
leaving Update-IR.

Both registers now update on the falling edge of ``tck``. A toggle during the
core's reset is absorbed by the edge detector, which is armed 7 cycles after
the reset ends.

Status capture after ``rst_n``
------------------------------

The controller cleared done and set every fail flag in the same cycle of
``clk`` at ``rst_n``. The TAP took the flags directly and qualified them by
its own two-stage synchronizer of done, which ``rst_n`` does not clear, so for
two ``tck`` edges after the reset a capture read done 1 with every flag set
(``0xFF_FFFF_FFFF``), which a production test reads as a failing die.

The flags are now written only in the cycle in which done is set, and have no
reset. ``rst_n`` and a start clear done alone. The TAP already showed every
flag as 1 while its synchronized done is 0, so a capture after ``rst_n``
reads either the last completed run or done 0 with every flag 1. The crossing
entry of the flags in the slice's sign-off settings gives this as its reason.

Tests
-----

The unit benches were written from the rules above before the mend
(commit ``177e9d2``) and run under ``verilator --binary --timing``.

=============================================  =================  ==========
Bench and check                                Before the mend    After
=============================================  =================  ==========
``unit/tap``: update on the falling edge of    15 misses          pass
Update-IR and Update-DR with ``tck`` stopped
``unit/bist``: start with ``tck`` stopped at   no run in 9 of 9   pass
nine phases against ``clk``
``unit/bist``: start around the end of the     no start taken at  pass
core's reset                                   any position
``unit/bist``: BIST_STATUS with ``rst_n``      done 1 with every  pass
falling 1 to 60 cycles before Capture-DR       flag set for 1 to
                                               40 cycles
=============================================  =================  ==========

On the mended RTL the last clock edge at which the request FIFO can still
dequeue is the 6th after the falling edge of ``tck``, at every phase. The
interface gives 7, which allows a cycle of the synchronizer. Starts are taken
from 5.25 and 5.75 cycles after the core's reset ends (at two phases of the
falling edge), and the interface gives 8 as the bound after which every start
runs.
