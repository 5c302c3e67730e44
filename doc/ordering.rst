Ordering protocol model
~~~~~~~~~~~~~~~~~~~~~~~

The ordering protocol of the injection pipeline was model-checked with rumur
before the ordering table was written in RTL. Two Murphi models are kept in
``model/``. The message model (``model/ordering_messages.m``) follows requests
and completions between the sources, the network and the slices. The pipeline
model (``model/ordering_pipeline.m``) follows one source's injection pipeline
and ordering table cycle by cycle, with one rule firing per clock cycle and
every free choice of that cycle as a rule parameter. ``make model`` builds and
checks both and fails on any error or on a run longer than 300 s.
``make model-faults`` checks the faulty variants, each of which must fail.

Message model
^^^^^^^^^^^^^

Each source has its own ordering table with a valid bit and a line address per
entry, and a one-entry slot for the request that its core offers next. The
source sends the request when no valid entry holds the same line and the table
has a free entry. It then sets the lowest free entry and sends the request
with the entry number as tag. Requests and completions travel through one
unordered network, so any request or completion in flight can be delivered
next. The slices form one home, which accepts requests and completes them in
any order. A message that the receiving state does not expect stops the run
with an error. Sources, lines and network slots are scalarsets, so the
checker folds states that differ only in their names.

Pipeline model
^^^^^^^^^^^^^^

The pipeline model holds the I2 register with its stored match vector, the
two entries of I3, the ordering table, and each table entry's progress through
the switch, the network and the slice. The input buffer is reduced to its head.
In each cycle the head may or may not hold a flit, and its line is any of the
modelled lines. The hold flag, the arbiter grant for the I3 head, the slice
sampling one flit in flight and one completion for an entry that the slice has
sampled are free choices of each cycle. Every stall and forward that the
injection pipeline section states is modelled, and no other.

Properties
^^^^^^^^^^

The properties below are checked. A run fails on the first violation and
prints the trace that leads to it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Property
     - Message model
     - Pipeline model
   * - At most one valid entry per line and source
     - invariant
     - invariant
   * - No flit leaves I2 while its line has a valid entry
     - not modelled
     - assertion at the I2 to I3 move
   * - No second request of a source to a line at the home
     - assertion at the home
     - not modelled
   * - Requests of one source to one line reach the home in injection order
     - assertion at the home
     - assertion at the home
   * - A completion frees the entry of its own request
     - assertion at the source
     - holds by construction
   * - No completion for an entry that is not valid
     - assertion at the source
     - holds by construction
   * - I3 never holds more than two flits
     - not modelled
     - assertion
   * - Every request completes
     - liveness, deadlock
     - liveness, deadlock

Order is checked without sequence numbers. Each request carries the number of
older requests of the same source and line that have not yet reached the home,
and the count drops by one as each of them arrives. A request that reaches the
home with a count above zero has overtaken an older one. The liveness property
requires that from every reachable state some continuation reaches a state in
which every table is empty and nothing is in flight. Deadlock detection also
flags any state from which every rule leads back to the same state.

Results
^^^^^^^

The figures below were measured with ``make model`` on two threads, except
``ordering_messages_depth3``, which was run with
``make build/model/ordering_messages_depth3.pass``. Every run reported no
error. State counts are after rumur's symmetry reduction. Each model has one
line more than its table has entries, so that a full table holds a request
whose own line is free.

============================  ========  =======  ===========  =====  =========  ======
Run                           Model     Sources  ORDER_DEPTH  Lines     States  Time
============================  ========  =======  ===========  =====  =========  ======
``ordering_messages``         message   2        2            3         28,146  1.3 s
``ordering_messages_depth3``  message   2        3            3      1,031,781  165 s
``ordering_pipeline``         pipeline  1        2            3             68  0.02 s
``ordering_pipeline_depth3``  pipeline  1        3            4            360  0.2 s
============================  ========  =======  ===========  =====  =========  ======

The message model at depth 3 is left out of ``make model`` because its run
time is more than half the 300 s limit.

Rules for the RTL
^^^^^^^^^^^^^^^^^

The following rules were decided while the models were written, and the RTL
must follow them.

#. The compare of the buffer head against the flit in I2 sets the match bit
   of the entry that this flit allocates in the same cycle, which is the
   lowest free entry at the start of the cycle. The stored match vector
   therefore names table entries only, and one hold rule serves both compares.
#. The compare reads the valid bits at the start of its cycle, without a
   bypass from a completion in the same cycle. A match on an entry that
   completes in that cycle is stored and has no effect, because the hold reads
   the current valid bits.
#. The hold is asserted while any stored match bit meets a set valid bit, or
   while every entry is valid. A completion releases the hold in the cycle
   after its own.
#. An entry is free only when its valid bit is clear at the start of the
   cycle. An entry whose completion arrives in a cycle is not allocated in
   that cycle, so the clear of a completion and the set of an allocation never
   meet on one entry.
#. An entry stays valid until its completion returns. Neither the flit
   leaving the tile nor the slice sampling it frees the entry.
#. I2 moves to I3 only when the registered ready showed a free I3 entry at the
   start of the cycle. A grant in the same cycle does not count, so I3 never
   holds more than two flits.
#. A held flit in I2 stops its port, and the flits behind it wait in the input
   buffer whatever their line.
#. A completion whose tag is ORDER_DEPTH or above is treated like a completion
   for an entry that is not valid. The models do not cover this rule, because
   their tags range over the table only.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

The models leave out the following, and the testbench covers them.

* The hash and the route. The home of a line is implicit, and the network is
  an unordered set, which stands for every path length, contention and slice
  latency. Order therefore rests on the table alone.
* Request data. The protocol moves no data, so the data check is that a
  completion frees the entry of its own request, with the line carried along
  in the model as a check value.
* The input buffer behind its head, the credits, the mask chain that drives
  the hold flag, and the arbiter's round-robin pointer and age limit. Grants
  are a free choice, so deadlock freedom is shown as a continuation that
  drains every table. That an arbiter grants every waiting input is not
  checked here.
* In the pipeline model, the second core port, because its table is separate.
  The message model has two sources. At most one flit reaches the home and at
  most one completion returns in a cycle.
* Core reset in mid-traffic and completions for requests issued before it.
* Depths above 3. No rule depends on the depth, and depths 2 and 3 give the
  same results.

Counterexamples and bench cases
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each faulty variant is selected by one constant in its model, and
``make model-faults`` requires each to fail with the error listed below. The
real models gave no counterexample. Each counterexample is written as a bench
case in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 25 20 30 25

   * - Variant
     - Constant
     - Failure
     - Bench case
   * - ``ordering_messages_no_hold``
     - ``BUG_NO_HOLD``
     - two valid entries for one line after two sends
     - ``ordering_held_in_flight.txt``
   * - ``ordering_messages_free_on_delivery``
     - ``BUG_FREE_ON_DELIVERY``
     - completion for an entry that is not valid
     - ``ordering_held_after_delivery.txt``
   * - ``ordering_pipeline_no_forward``
     - ``BUG_NO_FORWARD``
     - flit leaves I2 while its line is outstanding, two flits in consecutive
       cycles
     - ``ordering_back_to_back.txt``
   * - ``ordering_pipeline_stale_match``
     - ``BUG_STALE_MATCH``
     - deadlock, the completion arrives in the compare cycle of the next flit
       to its line
     - ``ordering_completion_at_compare.txt``
