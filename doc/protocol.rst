Tag protocol models
===================

The tag lifecycle is the part of the slice where requests meet: two requests
can read the same member, a tag is reused while flits of its earlier life may
still be in the crossbar, and ``rst_n`` leaves reads unanswered. Two Murphi
models in ``model/protocol`` check this protocol at the smallest size at which
requests collide. ``messages.m`` follows the messages between the port logic,
the slice, the crossbar and the members. ``tracker.m`` follows the tag tracker
and the reorder buffer cycle by cycle. Both are checked exhaustively by the
explicit-state model checker rumur.

Message model
-------------

The message model has two tags with a generation bit each, two members on
two channels, and the free list, read queues, result FIFO and reply queue of
the slice. Every transfer is atomic, and any enabled transfer can come next,
so responses return in any order. A member may send one response twice, and
the copy may arrive at any later time. ``rst_n`` resets the slice and its link
partners but not the members, so reads issued before it are still answered
after it.

The port logic sends load-reduce requests to a group of member 0 or of both
members, requests to an empty group (answered with an error result) and status
reads (answered with a reply). The four credit loops of the request, read
request and result channels are modelled as counters and pulses in flight. The
response credit returns without condition, in the cycle after each flit or
after the credits still owed before it, so that loop is left out. Memory self-
test stops the lookup, waits for the drain and takes the macros.

A message that a state does not expect is an error: a request at a full FIFO,
a credit beyond the grant, or a result, error result or reply that the port
logic is not waiting for.

Tracker model
-------------

The tracker model fires one rule per clock edge. The inputs of a cycle are a
flit on each channel, an allocation, and one leaving result or error result,
chosen freely among those the environment can present. It holds the header
registers, the tag table (state, generation, expected and arrived masks), the
free list, the write command registers in the top and in the partition, the
data delay registers of the partition, the reorder buffer, the pick register,
the read command registers in the top and in the partition, the read sequence,
the adder pipeline, the tag FIFO and the result FIFO. It has the stalls and
bypasses that the plan states and no others:

* a header is checked against the tag table as registered at the last edge,
* the pick uses the arrived masks as registered at the last edge,
* picks are at least ``READ_CYCLES`` apart, and the partition reads one member
  per cycle from the edge after its read command register,
* the tag FIFO is written at the pick, and a pick needs a free tag FIFO entry,
* an allocation takes the head of the free list as registered at the last
  edge, so a tag released in a cycle is not allocated in the same cycle,
* a flit's data passes as many registers as its write command.

Channel c carries member c, so ``READ_CYCLES`` is 2 and W is 1 here.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Property
     - Check
     - Model
   * - Ownership
     - A tag is free exactly when it is in the free list, a picked tag is in
       the result FIFO or tag FIFO exactly once, and every outstanding
       request waits in exactly one place (request FIFO, tag or reply queue).
     - both
   * - Data
     - No flit of an ended life of its tag (an earlier use of the tag, or a
       read before ``rst_n``) is accepted. The sum reads only reorder buffer
       entries written in the tag's current life, and each write takes the
       data of its own flit.
     - both
   * - Data
     - No read and write of one reorder buffer address in one cycle.
     - tracker
   * - Order
     - Replies leave in request order, and each result leaves with the tag
       whose members were read.
     - both
   * - Credits
     - Every credit loop conserves its count, and no credit returns beyond
       its grant.
     - messages
   * - Drain
     - While every tag is free, no reorder buffer write, read or sum is in
       flight.
     - tracker
   * - Deadlock
     - From every reachable state every request can still be answered
       (liveness), and no state is without a transition.
     - both

Each check was seen to fail once on a changed model, besides the findings
below: a reply sent out of order, a release that loses a tag, a pick that
does not queue its tag, a request credit not returned, a result credit
returned twice, a result counted as an error result, a tag FIFO written with
the wrong tag, a read command taken straight from the pick (read and write of
one address), an error result that releases a waiting tag (drain), a quiet
period that never ends, a pick counter that never expires, and an arrived bit
lost when both channels accept one tag in the same cycle. The error for a
request at a full request FIFO was not seen on its own, because the credit
count and the pulse limit fail first in every change tried.

Findings
--------

The models found four ways in which a plausible design fails. Each is kept as
a variant of the models that must fail (``make counterexamples``), and each
has a directed test.

**A duplicate can be accepted after two releases of its tag.** The generation
bit separates a life of a tag from the next one only. The response lifetime
of 1024 cycles does not keep a tag from being released twice within it,
because the least recently released tag is reused as soon as the free list
runs short. With all 128 tags free, a request answered by a duplicate and
then 255 requests to an empty group bring the same tag back with the same
generation, within 800 cycles if the slice takes a request every three
cycles, and the late duplicate is written as the data of the new request. The message model finds this in 23 steps with
two tags: load-reduce A takes tag 0, load-reduce B takes tag 1, the member
answers A twice, A leaves, an empty-group request reuses tag 0 with generation
1 and leaves, load-reduce C reuses tag 0 with generation 0, and the copy of
A's response is accepted for C. C's own response is then dropped as a
duplicate. The model passes once a tag is held in the free list while a read
of its next generation may still be answered, that is for
``RESPONSE_LIFETIME`` cycles after the last read of the life before last.
Such a hold was built and lowered the sustained rate below one result every
four cycles (``runs/tag-reuse-hold.rst``), so the design leaves it out and the
interface specification requires instead that a member never answers one read
twice. The directed test below stays as a listed miss.

**The quiet period is needed.** Without it a read issued before ``rst_n`` is
answered after it and accepted for the tag's first new life, which again has
generation 0 (10 steps). The model passes with the quiet period. A hold timer
cleared by ``rst_n`` does not replace it.

**A pick must reserve its result entry.** If the pick looks only at the
result FIFO's own fill, a second tag is picked while the first result is
still in the partition, and the FIFO overflows when both arrive with the
result channel stalled (6 steps). Writing the tag FIFO at the pick and picking
only while it has room holds the results in the partition plus the FIFO to
its depth.

**The data must pass exactly the registers of its write command.** With one
data register fewer, the reorder buffer write takes the data of the next
cycle's flit (5 steps). This is the case of the design review's first item.

With the plan as modelled the first read of a tag comes two edges after the
last write to it, and no read meets a write of the same address.

Decisions
---------

The models rest on these readings of the specification:

* A duplicate that arrives before the original is accepted in its place, and
  the original is then dropped and counted. The sum is the same.
* A request to an empty group or with a parity error takes a tag with an empty
  expected mask, so it is never ready, and its error result releases it.
  Error results and replies share one queue in request order.
* The response lifetime is modelled by its consequence. The quiet period ends
  once every read issued before ``rst_n`` has been answered, and the hold of a
  tag ends once every read of its next generation since ``rst_n`` has been
  answered. A timer that runs longer only delays the lookup, which the models
  already allow.
* The pick is any ready tag, not only the next in round-robin order, in the
  message model. The tracker model keeps the round-robin pointer.
* Self-test abort by ``trst_n`` returns the macros like a completed run.

What the models leave out
-------------------------

The message model has at most one request credit, one read credit per channel,
a result FIFO and a reply queue of one entry each, at most two requests
outstanding at the port logic, one duplicate and one ``rst_n`` per run. With
two outstanding requests and two tags a tag is still reused twice while the
other is busy, which the first finding needs. The group table is not
modelled: the kind of request decides its members, so table writes, valid
bits and parity are left to the testbench. The reset skew between the slice
and its link partners is a matter of cycles and is left to the testbench.

The tracker model has no ``rst_n`` and no quiet period, which the message
model covers, and no read issue or crossbar latency: a response may come in
the cycle after the allocation. Its only duplicate is a repeat of the last
flit of a channel. The adder pipeline has two stages and the result FIFO one
entry, against 13 cycles and 64 entries in the design. Error counts and the
metadata join are not modelled.

Running the models
------------------

``make model`` at the top runs both models through ``model/protocol/Makefile``
(rumur, then its C output compiled with ``gcc -O2 -mcx16``, one thread). It is
not part of CI. A model fails when the checker reports an error, stops with
an error or runs longer than five minutes. ``make -C model/protocol
counterexamples`` builds the four variants above and passes only when each
fails with its expected error. Most of the tracker's time goes to the
liveness proof, since its states alone are explored in 43 s.

=========================  ===========  ==========  ===========
Run                        States       Time        Result
=========================  ===========  ==========  ===========
``messages``               1,633,712    110 s       no error
``tracker``                433,868      186 s       no error
four counterexamples       5 to 23      18 s        as expected
                           steps        together
=========================  ===========  ==========  ===========

Directed tests
--------------

Each finding gives a test of the slice against the reference model:

* Duplicate after two releases. On an idle slice, send load-reduce A to a
  group with member 0 and have the member answer twice, holding the copy back.
  After A's result, send 255 requests to an empty group, then load-reduce C to
  the same group, and deliver the copy of A's response before C's own, all
  within 1024 cycles of A's read. C must carry its own member's data and the
  response error count must rise by one.
* Stale response after ``rst_n``. Send a load-reduce, assert ``rst_n`` before
  its response, send the same request again at once, and deliver the old
  response near the end of the quiet period. It must be dropped without being
  counted, and the new request must be served after the quiet period with its
  own data.
* Result FIFO full. Hold every result credit, complete more requests than the
  result FIFO has entries, then return the credits. Every result must leave
  once, with its own data, and no more than 64 tags may be picked.
* Data alignment. Back-to-back flits of one tag on one channel in every member
  order, as in the design review's first item.
