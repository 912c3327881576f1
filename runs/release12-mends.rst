Event data mends
================

Four legal input sequences gave an event with another frame's hits, or one that stopped early,
with no trailer flag. The mends are in the gather and the pointer tables (commit 64d1652), and
the directed cases of ``tests/event_cases_tb.sv`` show each one at the pins in Icarus.

Directed cases
--------------

``make event-cases`` with ``EVENT_CASES_RTL`` on the RTL of commit c408c5e, and then on the
mended RTL:

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mends
     - After
   * - 1, T = 0, frame N of one hit
     - 2 hits (frame N + 1's first at address 2,309), no flag
     - 1 hit, no flag
   * - 1b, T = 0, frame N empty
     - 2 hits of frame N + 1, no flag
     - 0 hits, no flag
   * - 2, resumption onto tag 6 after frame 7 was damaged
     - 4 hits, trailer 17 cycles after the new frame 7 started, no flag
     - 1,157 hits after the new frame 7 closed group 19, no flag
   * - 2b, resumption onto tag 0 after frame 2 was damaged in group 0
     - 4 hits, no flag
     - 1,157 hits, no flag
   * - 3, resumption onto the damaged frame's own tag 9
     - 1,400 hits: frame 8's groups 100 to 191, the damaged frame 9's groups 0 to 39 and the new
       frame 9's groups 0 to 99
     - out of range, no hits
   * - 4, trigger B (6, 50) waiting while 16 frames open
     - 390 hits of the tag-6 frame 15 frames after B was accepted, no flag
     - out of range, no hits; trigger A complete with 362 hits

Cases take 1 to 5 s each. ``make event-cases-bad`` takes each mend out of a copy of the RTL again
and gave the same outcomes as the column before the mends. ``make event-cases-netlist`` ran the
six cases on the final netlists of both revisions of run r12d (runs/release12-r12d.rst), where
every case passed with the same hits and the same header and trailer cycles as on the RTL, in 6
to 20 s a case.

The first T = 0 mend
--------------------

The first mend of case 1 gave the row pointer in frame N + 1 no part in the bound for T = 0. That
passed the directed case, but the locked bench failed on the beat timing of T = 0 events:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 37 s
           fail run/test=registers: BENCH FAIL: 20 errors, after: ERROR at cycle 12714: trigger 9
           (frame 11, group 0): data beat 9 in cycle 12708, the walk from cycle 12691 gives 12707
           fail run/test=resets: BENCH FAIL: 20 errors, after: ERROR at cycle 21465: trigger 12
           (frame 9, group 0): data beat 0 in cycle 21453, the walk from cycle 21446 gives 21452
   figures: bench_event_cycles=2067 bench_read_latency_cycles=8

For T = 0, S and E both come from the tag registers, E one cycle after S, and the first word is
issued in the cycle in which E arrives, before ``end_known`` is set. Without the row pointer the
issue waited a cycle. The mend now bounds that cycle's issue by the arriving E itself
(``bound_address`` in the gather), so the timing is as before and the word past E is never
issued. The bench then passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
   figures: bench_event_cycles=2067 bench_read_latency_cycles=7

Sign-off's function checks
--------------------------

``signoff run signoff/samoa_roi.toml --only lock,design,bench,coverage,mutants -j 4`` on the
mended RTL passed every group. The survivors were 26 (a bit of the entry count), 90 (the gather's
``first_known`` without its reset) and 97 (the filter's set register load). ``make proofs``
answers 26 and the gather half of 97, and passed with its bad cases.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  mutants      2 of 2 items passed, 180 s

Review
------

A review of the change from the requirements, the documents and the RTL worked the corner
cases through it (design review, E1 to E3). It found one failing case of the same cause as
cases 3 and 4: after a resumption of 15 or 16 frames, a trigger that enters the queue in the
first cycle of the resumed frame is aged against the new frame, while the tag registers hold
the old frames for one more cycle. The cases 5, 5b and 5c of ``make event-cases-open`` show it:

.. code-block:: text

   EVENT_CASE 5 FAIL: trigger 2 (N 9, T 0): 0 hits, flags 00100, header in core cycle 2934, trailer in core cycle 2935, expected 1156 hits with flags 00000
   EVENT_CASE 5b FAIL: trigger 2 (N 8, T 100): 0 hits, flags 01000, header in core cycle 2934, trailer in core cycle 2936, expected 0 hits with flags 00001
   EVENT_CASE 5c FAIL: trigger 2 (N 9, T 0): 0 hits, flags 00100, header in core cycle 2934, trailer in core cycle 2935, expected 1133 hits with flags 00000

A trial in a scratch copy of the RTL, which ignores the tag registers in the open's cycle and the
next when the step is not one or two frames, passed the three cases and cases 1 to 4. The locked
bench did not run on it, and it later failed there. The mend of commit 23fb7b9 and its layout
are in runs/release12-r12e.rst.

Not checked
-----------

- Each case run first sends a trigger of 18 rectangles before the block has synchronized. The
  filter's assertion on the sorted rectangle order compares entries of a set that were never
  loaded since reset, which are X in Icarus, and fires on a correct design without it. The
  locked bench runs in Verilator, with two-state values, and does not meet it. The assertion is
  left as it is.
