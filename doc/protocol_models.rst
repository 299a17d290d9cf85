Protocol models
===============

The link ordering and replay protocol and the merge and playout pipeline are checked in two Murphi models before their RTL is written. ``formal/murphi/link_protocol.m`` follows the messages of two links and one channel. ``formal/murphi/merge_pipeline.m`` follows the merge, the slot table and the playout of one channel cycle by cycle. Both are checked with rumur. Writing them forced a number of decisions that the specification did not yet make, and each is given below as a rule. Every counterexample that the models gave is kept as a mutant model and as a scenario file.

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make model``
     - the four model runs below, each limited to five minutes, which must all end with no error
   * - ``make -C formal mutants``
     - every model in ``formal/murphi/mutants/``, each of which must fail with the error listed for it in ``expected.txt``
   * - ``make -C formal scenarios``
     - the mutants, then ``formal/scenario.py``, which writes ``tests/cases/protocol/`` from their counterexamples

The targets need the Debian package rumur and a C compiler (and Python 3 for the scenarios). They install nothing and fail if a tool is missing. The verifiers are compiled with ``cc -O2 -mcx16`` and run on two threads (mutants on one, so that their counterexamples do not change from run to run).

Scenario files
--------------

A scenario is a plain text file in ``tests/cases/protocol/``, one event a line, with ``#`` for comments. It is the counterexample of one mutant, written by ``formal/scenario.py``, and shows what the design did without one of the rules below. A replayer (the C++ reference model, or the top-level testbench through its fabric model) causes the events in the order given and checks the ``expect`` line. Link scenarios have no time, so only the order of events counts. Pipeline scenarios give the core cycle of each event, counted from the first line. Sizes are the model's, given by the ``config`` lines. A replayer at the design's sizes keeps the events in the same place relative to the ring (for example the last position of the ring instead of position 3).

.. list-table:: Lines of every scenario
   :header-rows: 1

   * - Line
     - Meaning
   * - ``scenario NAME``
     - the name, which is also the file and mutant name
   * - ``model link_protocol`` or ``model merge_pipeline``
     - the model the events belong to
   * - ``config KEY VALUE``
     - a constant of the model, in lower case (``link_seq 3``, ``page 2``)
   * - ``violation TEXT``
     - the error the model reported without the rule
   * - ``expect TEXT``
     - what the design with the rule must show in the same scenario

.. list-table:: Link protocol events
   :header-rows: 1

   * - Line
     - Event
   * - ``spray cell=C link=L``
     - the spray writes cell ``C`` (the channel's sequence number) into the TX ring of link ``L``
   * - ``respray cell=C from=L to=T``
     - re-spray moves cell ``C`` from the ring of ``L`` to the ring of ``T``
   * - ``fill link=L seq=Q cell=C``
     - the core writes ring entry ``Q`` into the TX CDC FIFO
   * - ``discard link=L seq=Q``
     - the framer drops a TX CDC FIFO entry that is not its next frame
   * - ``send link=L seq=Q cell=C``
     - the framer sends a cell frame with link sequence ``Q``
   * - ``timeout link=L next=Q``
     - the replay timer expires and the next frame becomes ``Q``
   * - ``replay link=L read=Q``
     - the core takes the replay request and reads the ring again from ``Q``
   * - ``arrive link=L seq=Q cell=C OUTCOME``
     - the frame reaches the receiver and is ``accepted``, ``dropped out of sequence``, ``dropped FIFO full`` or ``dropped receiver down``
   * - ``corrupt link=L frame seq=Q``, ``corrupt link=L status ack=A``
     - the frame, or the idle set or header carrying the status, fails its check
   * - ``status link=L ack=A xoff=X``
     - the receiver sends its acknowledgement and XOFF
   * - ``ack link=L ack=A xoff=X OUTCOME``
     - the status reaches the sender, ``taken`` or ``dropped sender down``
   * - ``merge link=L cell=C OUTCOME``
     - the merge reads the cell from the RX FIFO, ``stored``, ``duplicate`` or ``late``
   * - ``fail link=L end=sender``, ``end=receiver``, ``end=both``
     - one end declares the link down, or a line fault takes both ends down and loses every frame and status in flight
   * - ``training link=L at=receiver``, ``at=sender``
     - that end receives training sets and declares the link down
   * - ``retrain link=L [discard=C,...]``
     - training completes, and the cells listed are discarded
   * - ``play cell=C``, ``filler cell=C``
     - the playout plays the cell at the read point, or filler for it

.. list-table:: Merge pipeline events
   :header-rows: 1

   * - Line
     - Event
   * - ``N header seq=S``
     - the header of a cell of the channel leaves the RX FIFO in cycle ``N``, and its payload words follow in the next seven cycles
   * - ``N grant``
     - the scheduler grants the channel one word in cycle ``N``
   * - ``N stage pages=P``
     - the host stages a ring of ``P`` pages before cycle ``N``
   * - ``N window_end``
     - the reorder window ends before cycle ``N``
   * - ``N end``
     - the model's property fails after cycle ``N``
   * - ``# cycle N: ...``
     - what the model did in that cycle (a slot set or cleared, a change of channel state), for checking a replay

Link protocol model
-------------------

The model holds, for each of two links, the core-side ring and the framer of the sending card, one line in each direction, and the framer, RX FIFO and acknowledgement of the receiving card. One channel's cells are sprayed over both links and merged into a playout ring of the receiving card. The two links are a scalarset, so the checker folds states that differ only by link number.

- Cells and statuses are messages. A line is an ordered queue, and the frame or status at its head can be corrupted (dropped) at any time.
- The receiver accepts a frame if it is up, the sequence is the expected one and the RX FIFO has room. Otherwise it drops it. ``ack`` is the sequence of the oldest accepted cell that the merge has not read, or the expected sequence when the FIFO is empty.
- The replay timer can expire at any time while frames are unacknowledged and no XOFF is received. This covers every timer value and every early expiry while an acknowledgement is on its way.
- A loss takes one end down. That end sends training sets, which the other end receives after the frames already on the line, and then goes down too. The sender's ring is re-sprayed from ``ack`` to the write point. The receiver's FIFO is flushed. A retrain needs both ends down and both lines empty, and restarts both sequences at 0.
- The merge reads a whole cell at once and classifies it against the read point as late, duplicate (slot valid) or stored. The playout plays the cell at the read point when its slot is valid and waits otherwise, since due times are the latency budget's concern, not the protocol's.
- The source makes a new cell only while it fits in the playout ring and while every copy in flight is within half the cell sequence space of it. In the design, the latency budget bounds how long a copy can trail its original (rule L11).

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Links
     - 2
     - 10
   * - Link sequence space
     - 3
     - 128
   * - TX ring
     - 2 cells
     - 64 cells
   * - Frames and statuses in flight a line
     - 1 and 1
     - a round trip
   * - RX FIFO
     - 1 cell, XOFF set at 1 and cleared at 0
     - 64 cells, XOFF at 48 and 40
   * - Cell sequence space
     - 4
     - 65,536
   * - Playout ring
     - 2 positions
     - 8 to 2,048
   * - Loss events
     - 2
     - any

The ring of 2 in a sequence space of 3 is the tightest ratio that go-back-N allows, tighter than the design's 64 in 128. The model is run in three configurations:

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
   * - ``link_protocol``
     - the file as it is: two losses, each at one end of a link while every link is up
   * - ``link_protocol_overlap``
     - ``OVERLAP``: two losses that may overlap, each a line fault that takes both ends down at once and loses what is in flight
   * - ``link_protocol_cdc``
     - ``CDC_FIFO`` and one link: the core fills a one-entry TX CDC FIFO from the ring, and the replay request crosses to the core

It checks the following.

- No loss: every cell produced and not yet played has a copy in a ring, on a line, in an RX FIFO or in a valid slot, or was discarded by rule L9.
- No duplicate and order: the playout plays only the cell whose sequence is the read point, and then moves the read point on.
- Data: an accepted frame carries the cell of its ring entry, and a valid slot holds the cell of its own sequence.
- Unexpected messages: an acknowledgement outside the sender's window from ``ack`` to the highest frame sent is an error, and so is an early cell at the merge. Framer pointers stay inside the ring.
- Deadlock (rumur's stuttering check) and the liveness property that from every state all produced cells can still be played.
- Cover statements for every event that a rule is about, such as a frame dropped at a full FIFO, an acknowledgement in flight to a sender that is down, a duplicate at the merge and a stale TX CDC FIFO entry. A cover that is never reached fails the run.

Merge pipeline model
--------------------

The model steps one core cycle at a time. In each cycle the input may start a cell (a header leaving the RX FIFO) with any sequence from one behind the read point to one beyond the ring, the scheduler may grant the channel a word, and every stage of the merge and the playout acts on the state at the start of the cycle. The host may stage a new ring size and the reorder window may end between cycles. The slot table holds a valid bit for each slot, and a ghost array records whose words each slot holds.

.. list-table:: Merge pipeline, cycles counted from the header leaving the RX FIFO
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 0
     - FIFO
     - header word read
   * - 1
     - classify
     - header check, channel state, offset ``d``, late or early, ring position, arming
   * - 2
     - look-up
     - page table read, slot address
   * - 3
     - test
     - slot table read and classification again (rule P2), word 0 written if the slot is free
   * - 4 to 10
     - write
     - words 1 to 7 written
   * - 10
     - commit
     - classification again, valid bit set at the end of the cycle
   * - 8
     - next cell
     - the next header may leave the FIFO, so its test (cycle 11) sees this cell's valid bit

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Page
     - 2 slots
     - 8 slots
   * - Ring
     - 1 or 2 pages, two size changes
     - 1 to 256 pages
   * - Cell sequence space
     - 16
     - 65,536
   * - Payload words ``W``, reorder depth ``R``
     - 2 and 1
     - 1 to 7, host set
   * - Run that re-arms
     - 2
     - 16 by default
   * - Band behind the read point at arming (rule P11)
     - 4
     - 2,048

It checks the following.

- Ownership: a slot is never written while it is valid, and never written or made valid outside the channel's ring. A valid slot at ring position ``p`` holds the cell of sequence ``h + (p - q) mod 8P``, and no slot is valid while the channel is armed.
- Read and write: the playout never reads a slot in a cycle in which the merge writes it. No bypass is needed for this (rule P5).
- No duplicate and order: the playout plays only the cell at the read point, and the read point never moves back, also not across a re-arm.
- Deadlock, and the liveness property that from every state a stored cell can still be played.
- Cover statements for each case a rule is about, among them a window that ends with a cell in the pipeline, a slot cleared and set in one cycle, a cell dropped at the test and at the commit stage, words written into a page that has just left the ring, and both directions of a size change.

Rules
-----

These rules come from writing the models and from the counterexamples. Each is stated as it should stand in the specification.

Link queues and framers:

- L1. A cell is acknowledged only after the merge has read it in full. (This is already the specification's rule. A mutant that acknowledges at acceptance loses a cell when the RX FIFO is flushed.)
- L2. The TX ring holds fewer cells than the link sequence space. The sender takes an acknowledgement only if it lies between its ``ack`` and one past the highest frame sent. Any other is dropped and counted. The models show that a correct receiver never sends one.
- L3. When ``ack`` passes the framer's next frame or the core's TX CDC FIFO read point, that pointer moves up to ``ack``. The replay timer may expire while an acknowledgement is on its way, and the entries behind ``ack`` are free and may be rewritten.
- L4. The replay request from the framer to the core carries no sequence number. The core restarts its TX CDC FIFO fill at its own ``ack``. The unit boundary therefore carries ``ack[6:0]`` by handshake and a replay request, not ``replay[6:0]``.
- L5. The framer discards a TX CDC FIFO entry whose sequence is not its next frame.
- L6. An end that is down drops every frame and idle set it receives and sends training sets only. Frames already on the line ahead of the training sets are taken by the far end as usual.
- L7. A link is reported up to the spray only when its re-spray has finished and its ring is empty. Its sequence then restarts at 0.
- L8. Frames and idle sets sent before a loss are never taken after the retrain. This holds because both ends must receive 16 training sets before the link is up, and a line delivers in order.
- L9. A link whose training completes while its re-spray is unfinished and no other link is up discards the rest of its ring, counts the cells and comes up empty. Such cells have waited for at least one DELAYF sweep (128 taps of 1,024 symbols, 2.62 ms), far beyond ``L_max`` (162.6 us), so they would be late at the merge in any case.
- L10. Re-spray cells go ahead of new cells, as the specification says. The spray may choose any link that is up and has room, and the models check every choice.
- L11. A copy of a cell reaches the merge within 32,768 sequence numbers of its channel's newest cell, so that the late test cannot take it for a new cell. A copy trails its original by at most the path terms of the specification's latency bounds (49.5 us plus the fill time), which is 553 cells of a 5 Gb/s channel.

Merge and playout:

- P1. The merge has the stages of the table above and never stalls. The slot table is written at the end of a cycle, and a read in the same cycle sees the old value. The slot table has three writers in one cycle: the merge's set, the playout's clear and the Clearing sweep.
- P2. The test stage and the commit stage classify the cell again against the current read point, ring size and channel state. The first word is written only if the cell is neither late nor early, lands on the same ring position as at classification, and its slot is not valid. The valid bit is set at commit only if the cell still lands on that position. A cell dropped by either check is counted late.
- P3. The playout reads the valid bit of the read point's slot on the grant of the cell's first word and plays the slot or ``W`` words of filler. On the grant of the last word it clears that slot's valid bit, whether it played the cell or filler, and advances ``h`` and ``q`` in the same cycle. A cell made valid after the first word's grant is not played.
- P4. When the playout clears a slot in the cycle that the merge sets it, the slot stays invalid.
- P5. The playout never reads a slot in the cycle the merge writes it, with no bypass, because the merge writes only a slot that is invalid at its test and stays so until its commit, and the playout reads only a slot that was valid at its first word.
- P6. A change of ``P`` takes effect when ``q`` wraps to 0 for the second time after it is staged, or at once when the channel is armed. After the first of those wraps, a cell whose position lies past the next wrap is early if that position is at or beyond ``8P`` of the staged size. The host stages one change at a time.
- P7. A page that leaves a ring at a wrap can still receive the last words of a cell whose test passed before the wrap (at most seven words, 70 ns), and that cell is then dropped at commit. The host gives such a page to another ring only after it has read the channel's new size back.
- P8. The reorder window ends when its timer expires and at least one cell has been stored. The lowest sequence is tracked at commit. Cells still in the pipeline when the window ends are placed by P2 against the new read point.
- P9. The run that re-arms a channel counts late and early cells at classification, cells dropped by P2, and missing cells, only while the channel is playing. A cell stored or a cell played from its slot resets it. Duplicates neither count nor reset it. The pipeline model counts a missing cell at its first word's grant. The RTL counts it when the slot check returns, eight cycles later, and withholds the channel's next first word until then near the run (specification, Channel start and re-arm), so no block starts in between. The model leaves that latency out and was not run again for it.
- P10. When the run is reached the channel enters Clearing at once. The playout stops, and a cell in play is cut short. Cells of the channel are dropped uncounted while it clears, and cells still in the pipeline fail P2.
- P11. The read point ``h`` is kept through Clearing and Armed. The first cell after a re-arm is dropped as late if it lies 1 to 2,048 sequence numbers behind the kept ``h``, and the channel stays armed. Otherwise it arms the channel with ``h`` set to its sequence less ``R``, except that the kept ``h`` stays when the cell lies 0 to ``R - 1`` ahead of it. The band covers the 553 cells by which a copy can trail its original (L11). A source that restarts its sequence within the band behind ``h`` waits until it passes ``h``, at most 2,048 cells.

Counterexamples
---------------

Each row is a trace that a model gave before the rule in the last column existed. The first three came from earlier versions of the link model and the last five from the pipeline model. The mutant with the same name puts the old behaviour back into the final model, where the checker finds the case again, and the scenario file of the same name in ``tests/cases/protocol/`` is its trace.

.. list-table::
   :header-rows: 1
   :widths: 22 52 10 16

   * - Mutant and scenario
     - Trace
     - Error
     - Rule
   * - ``no_discard_when_every_link_is_down``
     - Cell 0 waits in the ring of link 1 and cell 1 in the ring of link 0. Both links fail. Neither re-spray has a link to go to, and neither link may come up until its ring is empty.
     - deadlock
     - L9
   * - ``next_frame_left_behind_ack``
     - Link 1 sends cell 0 and its timer expires while the frame is on the line, so the next frame goes back to 0. The frame is accepted and merged, and the acknowledgement frees ring entry 0. The framer's next frame is now behind ``ack`` and would be read from a free entry.
     - invariant
     - L3
   * - ``replay_request_with_sequence``
     - One link with the TX CDC FIFO. Cell 0 is sent and the timer expires, so a replay request for sequence 0 goes to the core. Cell 0 is acknowledged, cells 1 and 2 are written and the write point wraps to 0. The core then takes the request and restarts at 0, which is now the write point, so it never refills the FIFO and the framer waits for sequence 1 forever.
     - deadlock
     - L4
   * - ``no_commit_check``
     - Cell 0 arms the channel (``h`` = 15) and is stored at position 1. Cell 15 follows and is classified on time at position 0. The window ends before its commit and moves the read point to 0 at position 1. The commit of cell 15 then makes position 0 valid, where cell 1 belongs.
     - invariant
     - P2
   * - ``set_wins_over_clear``
     - A ring of four positions. Cell 0 plays. Cell 1's first word is granted in cycle 17, while cell 1 is still being written, so filler starts. In cycle 18 the filler's last word clears the slot and cell 1's commit sets it, and the set wins. A valid slot remains behind the read point.
     - invariant
     - P4, P3
   * - ``no_test_check``
     - A shrink from two pages to one is staged and ``q`` has wrapped once. Cell 6 is classified in cycle 30 on time at the last position of the ring. Its filler ends in cycle 31 at the second wrap, where the shrink takes effect. In cycle 32 the test stage, with no second classification, writes cell 6's first word into the page that has just left the ring.
     - assertion
     - P2, P7
   * - ``size_change_at_first_wrap``
     - With two pages and ``q`` at 3, cell 5 is stored past the wrap at position 2. A shrink to one page is staged after that and takes effect at the wrap, so position 2 leaves the ring with a valid bit set and cell 5 is lost.
     - invariant
     - P6
   * - ``read_point_reset_at_arming``
     - Cell 0 plays, cells 1 and 2 are missing, and the channel re-arms with ``h`` at 3. A late cell 1 then arms it with ``h`` = 0, behind cells already played or passed.
     - assertion
     - P11

Planted faults
--------------

Two further mutants plant a fault that no rule is about, to show that the checks catch ordinary mistakes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault
     - Error found
   * - ``ack_before_merge_read``
     - the receiver acknowledges a cell when it is accepted into the RX FIFO
     - invariant "no cell lost": cell 0 is acknowledged and freed from the ring, then the receiver fails and flushes its FIFO
   * - ``valid_cleared_a_cycle_late``
     - the playout clears the valid bit one cycle after the last word
     - invariant "valid slots hold their own cell", one cycle after cell 0 plays

Results
-------

``make model``, run on two threads of a machine shared with other jobs (load average 11 on 15 cores). The main link run used two thirds of its five minutes, so a busier machine can push it over the limit.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``link_protocol``
     - 5,707,656
     - 43,190,860
     - 202 s
     - no error
   * - ``link_protocol_overlap``
     - 1,706,140
     - 11,613,860
     - 64 s
     - no error
   * - ``link_protocol_cdc``
     - 2,411,776
     - 13,489,552
     - 48 s
     - no error
   * - ``merge_pipeline``
     - 6,001,710
     - 19,801,665
     - 161 s
     - no error

Every mutant fails within 15 s. The run record *Murphi models of the link protocol and the merge pipeline* lists these runs and the versions that failed before them.

What the models leave out
-------------------------

The models were cut to these sizes because larger ones ran past five minutes. They leave out the following.

- More than two links and more than one channel. Rules that depend on a third link, such as re-spray onto a link that then fails while a third is up, are argued from two links only.
- Time. The replay timer, the window timer, the link-loss detection and the due times of cells are free to fire at any moment, which includes every real timing but cannot show that the latency budget is met.
- The idle-set stream. A status is sent when it changes and not after it is lost, and one status and one frame are in flight per line. The RX FIFO holds one cell, so XOFF has no hysteresis in the model.
- The unsent limit of 8, the segmentation pool and the spray's round robin (any up link with room is allowed).
- The crossing of ``ack`` into the core, which the model takes as seen by core and framer at once. The TX CDC FIFO is in the one-link run only.
- Frames that pass the CRC with wrong contents, and header check failures.
- In the pipeline, SECDED and the data words, the Disabled state, other channels' slots and page-table writes (the table is fixed and the host only stages sizes), and the merge's round robin among the RX FIFOs, whose output the model treats as one stream of cells.
- Cells more than one behind or one beyond the ring, so the pipeline model does not exercise a source restart (rule P11's case beyond the band).
- The link model merges whole cells in one step, and the pipeline model has no links. The two are joined only through the rules.
