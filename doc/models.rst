Samoa-ROI protocol models
=========================

The ring protocol is checked by two Murphi models in ``model/``. ``ring_messages`` covers the
writer, the three pointer tables and the gather as exchanges of messages, with no clock.
``gather_pipeline`` covers the gather's read path cycle by cycle, from the writer's bank
announcement to the output buffer. Both are written from the specification and run at the
smallest sizes at which the writer and the gather meet on one bank, one table and one ring place.

``make model`` translates each model with ``rumur`` (Debian package ``rumur``), compiles the C
with ``cc -O2 -mcx16`` into ``build/model/`` and runs it on 4 threads under a 4 GiB address-space
limit and a five-minute time limit. A run passes only when the checker exits 0 and reports no
error. The checker counts a failed assertion or invariant, a deadlock, a failed liveness property
and a cover that is never reached as errors, and the make target also fails on a time-out or a
memory stop. The models are not part of CI.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Peak memory
   * - ``ring_messages``
     - 8,859,054
     - 27,534,086
     - 160 s
     - 0.56 GB
   * - ``gather_pipeline``
     - 795,321
     - 16,221,564
     - 162 s
     - 0.07 GB

Over two thirds of each run is the final liveness pass, which the checker runs on one thread.

Message model
-------------

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - banks, rows a bank
     - 2, 3
     - 12, 512
   * - ring
     - 6 words, 12 hits
     - 6,144 words, 12,288 hits
   * - hits a frame at most
     - 4 (a third of the ring)
     - 4,096
   * - groups a frame
     - 2
     - 192
   * - pointer tables
     - 3
     - 3
   * - frame tags
     - 5 (not a multiple of three)
     - 16
   * - frame boundaries lost in one damaged wait
     - at most 1
     - any

The ring keeps the design's addressing: word ``w`` lies in bank ``w mod 2`` and row ``w / 2``,
addresses are (lap, row, bank, half) records stepped by counters, and the lap bit toggles at the
wrap. Only one table at a time may hold a damaged frame.

Contents
~~~~~~~~

The writer's events are: one or two hits stored (so the writer can step over any single
address), a group closed (table entry, row pointer and the gather's copy of it), the last group
closed with the next table opened, damage, a frame boundary lost while damaged, and
resynchronization, at which the next frame starts at the end of the damaged frame's last closed
group. The writer takes the tables with its own counter.

The gather takes one trigger at a time (N, T), checks the range when the event starts, waits for
frame N + 1 or until it is known missed, finds N and N + 1 by tag, reads S and E as table requests
and returns, and reads words up to E, or up to the row pointer while it stands before
(N + 1, T - 1) or at it. A word whose high half is not yet closed is read for its low half and
read again. The overwrite compare and the table-reuse compare run with every writer event, as
they do every cycle in the design. An end address for a damaged frame N + 1 comes from the
gather's copy of the row pointer as it last stood in that frame.

Three representations keep the state count down without changing any comparison the design
makes. Frame tags are held relative to the frame being written, tables are numbered from the
writer's current table, and addresses are held from the first word of the current frame. The
design only compares tags for equality or difference, takes tables in turn, and compares
addresses by difference modulo two rings, so none of these loses a case. Fields that no later
step reads are undefined.

Properties
~~~~~~~~~~

- Ownership: the gather never reads a hit that is not yet written, a hit whose group has not
  closed, or a hit that the writer has overwritten, unless the event carries the overwritten
  flag. The model tracks, outside the design, whether the writer has written a place one ring
  ahead of a hit the event still needs.
- Data: S is the end of (N, T - 1) from frame N's own table, E is the end of (N + 1, T - 1), or
  the end of the last closed group when N + 1 was damaged first, and no read passes E. Every hit
  from S to E is read once, since the walk ends exactly at E.
- Order: the walk steps through the ring with the design's counters, across the wrap.
- Table tags: no two valid tables carry one tag, the table found for a tag is the one opened for
  that frame (checked against the number of frames seen on the links since each table opened),
  and the writer never reopens a table that a trigger can still reach. Since tables are numbered
  from the writer's own, a table taken from the tag cannot be written in this model. It checks
  the counter across every wrap of the tags.
- Messages: a table return in a state that does not expect it, a second return, or an entry
  dropped without the overwritten flag is an error.
- Deadlock: from every state the gather can return to idle (``liveness "every event ends"``).

Covers confirm that the runs reach table reuse before S and E are read, a writer a ring ahead,
missing and damaged frames, low halves read ahead of their high halves, the wrap, and events that
end with the link-error flag and in full.

Leaves out
~~~~~~~~~~

- truncation and its flags, rectangles, the filter, the packer and the event stream
- a queue of more than one trigger (a queued trigger is one that arrives later)
- T above the last group, resets and the register port
- cycle timing, banks and bank conflicts (the pipeline model has them)
- the two-cycle table open, which the model makes in one step
- more than one damaged frame among the tables, and more than one lost boundary a wait

We also ran the model once with two lost boundaries a wait and any number of damaged frames,
without the liveness property: 18,737,563 states in 108 s and no error.

Pipeline model
--------------

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - banks, rows a bank
     - 4, 2 (8 words, 16 hits)
     - 12, 512
   * - writer
     - 0 to 4 hits a cycle, two words on consecutive banks
     - the same
   * - look-ahead
     - 3 words
     - 3 words
   * - output buffer
     - 16 beats
     - 16 beats
   * - credits
     - 3 an event, 1 a word
     - the same

Four banks is the smallest even count at which three consecutive words lie in three banks.
Two rows let the writer be a ring of words ahead, so it can take the bank of any word in the
gather's window.

Contents
~~~~~~~~

The model has two cycle rules that share the read path and meet only in the rule that a read
needs a credit.

The front-end rule holds W1 and W2: the writer announces its banks one cycle ahead and writes
the held hit as a low half-word only at the close of its own group. The row pointer and the table
entry follow in the cycle after the last word, and the entry write holds the table port. The
gather reads S as it issues the header, walks with the three-word look-ahead under the
same-cycle gate on the row pointer, reads E through the table port behind the writer, and sends
the trailer at E. The request, SRAM and reorder stages follow. Whether a credit is in hand is a
free input in every cycle.

The credit-loop rule lets the gather start an event, read a word of one or two hits, send the
trailer or wait in any cycle, as long as it holds the credits. The reorder may hold any item
while fewer than three wait, filter stage B keeps any number of a word's hits, the packer pairs
hits and flushes an unpaired one at the trailer, and ``evt_ready`` is free or held at 1.

Addresses are held from the gather's oldest unread word, since banks only matter for equality
and succession.

Properties
~~~~~~~~~~

- A read never meets a write on one bank.
- A read takes only hits that are already in the SRAM, and never passes E.
- The reorder never holds more than two words, every waiting word lies within five words of the
  next one due (so a 3-bit order number is enough), words leave in ring order, and the trailer
  leaves only after every hit from S to E, each once.
- The output buffer never overflows and the credit count never falls below zero.
- With a credit in hand, the gather issues a read in every cycle in which it has three unread
  readable words among the next five. With ``evt_ready`` held at 1, a read never waits for a
  credit. Together these are the throughput argument.
- From every state the gather can return to idle.

Covers confirm reads ahead of the base, two words held, the base word refused for the writer's
bank, low halves read ahead of their high halves, an end-address read retried behind the writer,
a read waiting for a credit and a full output buffer.

Leaves out
~~~~~~~~~~

- overwrite: the writer never laps the gather's oldest needed word here
- frame tags, damage and resynchronization, and the trigger queue
- hit values and the filter's compares (the keep count is free)
- the 3-bit order number itself (the reorder matches words by address)
- separate table ports: one port serves all three tables, which holds the gather back more
  often than the design does
- any bound on how long a read of the table port waits

What the models found
---------------------

Each case below failed a model with the rule left out, within ten seconds, and each is a test
for the bench. The specification states each rule, and the RTL follows it.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20

   * - Case
     - Rule
     - Model result without the rule
   * - Frame F is damaged and the links recover k1 frames later. That frame is damaged too and
       the links recover k2 frames later. With k1 + k2 = 16 (5 in the model) the new frame takes
       F's tag while F's table is still valid, so two tables carry one tag.
     - At each table open the writer clears every other table whose frame is not one or two
       frames behind the new one, and the gather treats a cleared table as reopened.
     - invariant "one table a frame tag", with two lost boundaries a wait
   * - An event ends at once with the overwritten flag while its table read is in flight. The
       return then arrives with no event to take it, or is taken by the next event.
     - The gather ends an event only after its table read has returned, and drops that return.
     - "table return in a state that does not expect it"
   * - The overwrite compare tests for the same place one lap ahead. The writer stores two hits in
       one step from one short of that place to one past it, and the gather then reads an
       overwritten hit.
     - The event ends when the writer is more than a full ring past the oldest unread hit.
     - "read of an overwritten hit without the overwritten flag"
   * - Frame N + 1 is damaged before group T - 1 closes, and the links recover at once. The next
       frame closes its group 0 before the gather takes E, so the row pointer no longer shows
       where N + 1 ended.
     - The gather keeps a copy of the row pointer as it last stood in each frame.
     - "link-error event does not end at the last closed group"
   * - The table of frame N + 1 is reused or cleared before E is read, and the gather goes on
       with a table that now holds another frame.
     - The table of frame N reopened before E is known ends the event. N's table is always
       reused before N + 1's, so this also covers N + 1.
     - with N's table checked only until S is read, a read of a cleared table's damaged bit
   * - A group ends on an odd address and the next groups are empty and close one a cycle. Each
       close rewrites the held half-word and holds its bank, so the gather's oldest word in that
       bank waits, the look-ahead runs out, and no read is issued with three words readable.
     - An empty group that ends on an odd address does not rewrite the held half-word.
     - "three readable words and no read issued"

Each model also failed once on a rule broken on purpose. With the gather reading a whole word
past the end address, ``ring_messages`` reported "read of a hit not yet written". With the gather
ignoring the writer's banks, ``gather_pipeline`` reported "read meets a write on one bank".

What we decided
---------------

- Frame N + 1 is known missed when no table carries its tag and the writer is on a frame other
  than N - 1 and N, as the specification states. In the model the writer is then one or two tags
  ahead of N + 1.
- A 4-bit tag cannot tell an outage of k frames from one of k + 16. After an outage of 16 frames
  or more a table can still answer a trigger for a frame that was never stored. The clearing
  rule above removes every case shorter than that.
- The model keeps one row pointer copy for each table, which is one for each frame that has a
  table, as the specification asks.
- Only the oldest of the three look-ahead words may be read for one half, as the specification
  states, so a word is never read ahead and then read again.
- The throughput claim counts the unread readable words among the next five from the oldest
  unread word. A read is due in a cycle with three of them and a credit in hand.

One hazard is open. While a run of empty groups closes one a cycle in the table of frame N + 1,
the writer holds that table in every cycle, so the gather's read of E waits until the run ends.
The wait is up to one cycle for each empty group of frame N + 1 that closes after group T - 1, at
most 191 cycles (T = 1), and the throughput budget of the specification covers it with about 2 of
its 212 cycles to spare at 113 MHz. No model checks that bound. It delays the trailer of an event
that follows the writer, and it is worth a bench case.
