SAR line card FPGA specification
================================

The card takes up to 32 tributaries from the ingress framer bus, cuts each into 64-byte cells, stamps every cell with card time and sprays the cells over ten fabric links. Cells that return from the fabric are merged into a 128 KB playout buffer with SECDED protection and played onto the egress framer bus, each tributary at a rate that is recovered from its stamps and at one latency ``L`` that the host sets. Card time is held to the fabric master over the same links. The device is an LFE5U-85F, speed grade 7, in the CABGA554 package.

The register map, the SPI frame and the top-level ports are in the *SAR line card interface* document. The pins are in the *Pin and bank plan*.

Units and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock domains
     - Contents
   * - Link PHY/PCS
     - 10
     - link, edge
     - 4:10 and 10:4 gearing, DELAYF eye search, word alignment, 8b/10b, two-lane deskew, training and retrain
   * - Link queue and framer
     - 10
     - core, link
     - TX ring (core), TX CDC FIFO, framer with go-back-N and CRC-16, RX cell FIFO, acknowledgements, XOFF
   * - Ingress SAR
     - 1
     - ingress, core
     - IDDRX1F capture, CDC FIFO, segmentation pool, stamps, spray and re-spray
   * - Egress merge and playout
     - 1
     - core
     - 10:1 merge, page table, slot table, SECDED, 64-EBR buffer, scheduler, ODDRX1F bus
   * - DPLL engine
     - 4
     - arith
     - PI loop filters, eight channels each, time shared
   * - Tributary NCO
     - 32
     - core
     - 48-bit phase accumulators, word credits, phase detector
   * - Time unit
     - 1
     - core, link, arith
     - raw time bases, stampers, two-way delay, servo, event log
   * - Host port
     - 1
     - host
     - SPI slave, registers, counters, alarms, reference monitor

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``ref_clk_left``, ``ref_clk_right``
     - 25 MHz
     - chassis reference, two copies on the PLL inputs of banks 6 and 3
   * - ``link_clk_left``, ``link_clk_right``
     - 125 MHz
     - CLKDIVF /2 of the side's 250 MHz edge clock (PLL LL CLKOP and PLL LR CLKOP through ECLKSYNCB)
   * - ``edge_clk_left``, ``edge_clk_right``
     - 250 MHz
     - PLL LL and PLL LR CLKOP, from ``ref_clk_left`` and ``ref_clk_right`` (25 MHz)
   * - ``core_clk``
     - 100 MHz, 0.75 ns behind the edge clock
     - PLL LL CLKOS
   * - ``egress_fwd_clk``
     - 100 MHz, 90 degrees behind ``core_clk``
     - PLL LL CLKOS3
   * - ``arith_clk``
     - 62.5 MHz
     - PLL LL CLKOS2
   * - ``ingress_clk``
     - 100 MHz, up to 50 ppm off
     - framer clock through PLL UR
   * - ``host_clk``
     - 50 MHz
     - local oscillator, no PLL

One core cycle is a *tick* of 10 ns. The fabric is frequency synchronous, so every card's core clock runs at the same rate as the fabric master's, and only phase is servoed.

Formats
-------

Framer bus word
~~~~~~~~~~~~~~~

Both framer buses carry one 64-bit word of one channel per cycle of their 100 MHz clock. ``valid`` and ``channel[4:0]`` are sampled on the rising edge. ``data[31:0]`` carries word bits 63:32 at the rising edge and bits 31:0 at the following falling edge. Bytes of a tributary are in word order from bit 63 down, so bits 63:56 hold the earliest byte.

Cell
~~~~

A cell is eight 64-bit words, a header and seven payload words. A channel fills ``W`` payload words a cell (host setting, 1 to 7, seven by default). Words ``W+1`` to 7 are padding, sent as zero and never played.

.. list-table:: Cell header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:59
     - ``channel``
     - tributary 0 to 31
   * - 58:43
     - ``sequence``
     - per-channel cell count, modulo 65,536
   * - 42:40
     - ``words``
     - payload words in use, 1 to 7 (0 is invalid)
   * - 39:8
     - ``stamp``
     - card tick at which the first payload word left the ingress CDC FIFO, modulo 2^32
   * - 7:0
     - ``check``
     - CRC-8, polynomial 0x07, initial value 0, over bits 63:8 taken MSB first

A header whose check fails is dropped at the merge and counted.

Link symbols and lanes
~~~~~~~~~~~~~~~~~~~~~~

Each lane is standard 8b/10b at 500 Mb/s, sent bit ``a`` first. A symbol lasts 20 ns, which is two and a half cycles of the 125 MHz link clock, so the gearboxes move four bits a cycle and two symbols every five cycles. The two lanes of a link move in step as *symbol pairs*: lane 0 carries the even byte of a pair and lane 1 the odd byte. Everything above the PCS is written in pairs.

.. list-table:: Control symbols
   :header-rows: 1

   * - Symbol
     - Name
     - Use
   * - K28.5
     - COM
     - first pair of an idle or training set, used for word alignment
   * - K28.3
     - ALN
     - deskew marker, second pair of a training set
   * - K27.7
     - SCF
     - start of a cell frame
   * - K23.7
     - STM
     - start of a time message

Cell frame
~~~~~~~~~~

A cell frame is 35 pairs (70 bytes, 700 ns).

.. list-table::
   :header-rows: 1

   * - Pair
     - Lane 0
     - Lane 1
   * - 0
     - K27.7
     - K27.7
   * - 1
     - ``{0, sequence[6:0]}``
     - ``{xoff, ack[6:0]}``
   * - 2 to 33
     - cell byte ``2k-4``
     - cell byte ``2k-3``
   * - 34
     - CRC bits 15:8
     - CRC bits 7:0

Cell byte 0 is header bits 63:56. The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR, over the 66 bytes of pairs 1 to 33 in byte order (lane 0 before lane 1).

Idle set
~~~~~~~~

An idle set is two pairs, ``K28.5 K28.5`` and then ``{xoff, ack[6:0]}`` on lane 0 with its complement on lane 1. A receiver takes ``xoff`` and ``ack`` from an idle set only when the two bytes are complements. The framer sends an idle set whenever it has no cell to send and at least once every eight cell frames, so that word alignment is checked all the time and acknowledgements flow when no cells are sent.

Training set
~~~~~~~~~~~~

A training set is four pairs: ``K28.5 K28.5``, ``K28.3 K28.3``, ``state`` with its complement, and ``link`` with its complement. ``state`` is 0x00 while searching, 0x01 when word aligned and deskewed, and 0x02 when ready. ``link`` is the sender's link number. The K28.3 pair is sent on both lanes in the same symbol time and is the deskew marker.

Time message
~~~~~~~~~~~~

A time message starts with ``K23.7 K23.7`` and carries 16 bytes and a CRC-16 as the cell frame does, ten pairs in all. Its contents are given under Time.

The framer sends a time message at the next frame boundary, ahead of any cell, once for each rising edge of ``time_send_valid``. The requester holds the body until the PCS reports the message's K23.7 pair on ``tx_stamp``. A time message does not count among the eight frames after which an idle set is sent, and it never changes the sequence, acknowledgement or XOFF state. A received time message whose CRC fails, or that a control pair or code error cuts short, is dropped and counted in ``CRC_ERRORS``.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Framer bus
     - 6.4 Gb/s, 78.1 % used
     - 64 bits at 100 MHz against 5 Gb/s
   * - Cell rate at 5 Gb/s
     - 11.16 M cells/s
     - 5e9 / 448 bits of payload
   * - Core cell path
     - 89.3 %
     - 11.16 M x 8 words against 100 M words/s
   * - Link frame rate
     - 1.429 M frames/s
     - 35 pairs of 20 ns
   * - Link load, ten links
     - 78.1 %
     - 11.16 M against 14.29 M frames/s
   * - Link load, nine links
     - 86.8 %
     - 11.16 M against 12.86 M frames/s
   * - Idle sets
     - 0.7 % of link time
     - two pairs every eight frames at most
   * - Merge capacity
     - 12.5 M cells/s
     - eight words a cell at 100 MHz
   * - Merge load
     - 89.3 %
     - 11.16 M against 12.5 M cells/s

Link queues
~~~~~~~~~~~

- The TX ring holds 64 cells (512 words of 64 bits) in the core domain. A 7-bit sequence number is enough, because at most 64 cells are unacknowledged.
- The spray gives a link a cell only while the link is up, its ring holds fewer than 64 cells and fewer than 8 of them are unsent. The unsent limit bounds the wait in a ring to 8 frames (5.6 us).
- The RX cell FIFO holds 64 cells. XOFF is sent while it holds 48 cells or more and cleared when it holds 40 or fewer. The 16 cells of room cover 11.2 us of frames at the full link rate, against a round trip that we budget at 4 us: up to one frame (0.7 us) before XOFF leaves, 1 us of PCS and line delay each way (assumed), and up to two frames (1.4 us) that the far end has started.
- The no-loss rule assumes that the fabric holds XOFF towards the card for at most 11.2 us, the time that the card's own RX FIFO allows, and acknowledges every cell within the 4 us replay timeout (both assumed). A far end's XOFF stops the ring's unsent cells for as long as it lasts, so a longer hold delays up to 8 cells of that ring by its length. An acknowledgement held beyond 4 us makes the card replay its window every 4 us.
- In a burst at the full rate of ten links (14.29 M frames/s) the FIFOs fill at 1.79 M cells/s above the merge's 12.5 M, so 480 cells of room below XOFF last 268 us. XOFF therefore acts only in long bursts.

Ingress
~~~~~~~

- The ingress CDC FIFO holds 512 words in two EBR. Segmentation takes ``W + 1`` core cycles for a cell of ``W`` words, one for the header and one for each payload word, so at seven words it takes 87.5 % of the bus rate. While the framer sends on every cycle the FIFO gains a word in eight, and once the framer is back at 5 Gb/s the core drains it at 9.4 % of the bus rate.
- The framer's bursts must be bounded, because the core's cell path carries at most 87.5 % of the bus rate. We assume that over any ``n`` cycles of its clock the framer sends at most ``0.78125 n + 800`` valid words, which is the backlog of a 10.24 us stall at 5 Gb/s. The FIFO then holds at most 800 x 0.125 / 0.21875 = 457 words, against about 500 that it takes before its write side sees it full. Segmentation makes at most a cell every eight cycles, which is the spray's rate, so the pool does not fill in a burst.
- The segmentation pool holds 128 cells of eight words (1,024 words, four EBR). Every channel holds at most one open cell, so 32 slots are open at most and 96 can wait for the spray. A link loss re-sprays up to 64 cells (512 cycles) ahead of new cells, and a single 5 Gb/s channel makes 57 cells in that time.

Latency bounds
~~~~~~~~~~~~~~

The host sets one latency ``L`` in ticks. A cell is due on the egress bus at ``stamp + L``. We budget the path of a cell as follows, with the fabric's figures marked as assumed.

.. list-table::
   :header-rows: 1

   * - Term
     - Bound
     - Source
   * - Fill time ``F``
     - ``(W-1) x 64 / rate``
     - the stamp is taken at the first payload word, the cell leaves after the last
   * - Segmentation and spray
     - 10.24 us
     - a full pool of 128 cells ahead, eight cycles each
   * - Wait in the TX ring
     - 5.6 us
     - 8 unsent frames of 700 ns
   * - Fabric delay ``D``
     - 2 us to 20 us, assumed
     - ring output to merge input, with the skew between links and queueing in the RX FIFO
   * - Recovery
     - 12.7 us
     - the larger of a replay (4 us timeout and one frame) and a link loss (2.56 us detection, 5.12 us re-spray of 64 cells, 5.6 us ring wait on the new link)
   * - Merge and playout
     - 1 us
     - pipeline and scheduler wait

The lower bound is ``L_min = F_max + 10.24 + 5.6 + D_max + 12.7 + 1`` us, which is 49.5 us plus the longest fill time of any channel (52.0 us with a 155.52 Mb/s channel at seven words).

A channel's ring must hold every cell from its arrival to its play time. The earliest arrival is ``stamp + F + D_min``, so a channel of cell rate ``r`` needs ``r x (L - F - D_min)`` slots plus the reorder depth, rounded up to whole pages of eight slots. With 256 pages and 32 channels the rounding costs at most 31 pages, so the rings of a 5 Gb/s load at seven words span at least ``(2,048 - 32 x 8) / 11.16e6 = 160.6 us``. The upper bound is therefore ``L_max = D_min + 160.6 = 162.6`` us for a full 5 Gb/s load, and larger for a lighter one. The host is expected to set the rings from this rule.

A full cell spans ``6 x 64 = 384`` bits of a channel. With ``L`` at most 162.6 us and 49.5 us of other terms, a channel can use seven words only at 3.40 Mb/s or more. A slower channel must use fewer words, for example four words for a 2.048 Mb/s channel (93.75 us of fill time). This is how the card meets "any rate", and it costs cell overhead that is negligible at such rates.

Ingress SAR
-----------

The capture takes the bus with IDDRX1F cells clocked by ``ingress_clk``, so a word, its ``valid`` and its channel enter the CDC FIFO together. Words with ``valid`` low are not written. While the ingress domain is in reset the capture takes nothing, and those words are lost and not counted. While the core is in reset the FIFO is flushing, and the words that find it so are lost and counted in the core as ingress drops once it is up, together with the words that the flush discards from the FIFO and from open cells.

Segmentation reads one word a cycle, except that a word that opens a cell takes two, because the cell's header is written to the pool in the cycle before it. The first payload word of a cell takes a free pool slot and records the card tick as the cell's stamp. Each word goes to the next payload position of its channel's open cell. When the channel has ``W`` words, the cell is closed and queued for the spray with its header, and the channel's sequence number advances. A word that finds no free slot is dropped and counted, and its channel's open cell is unaffected. A channel that is disabled drops its words and counts them. A channel disabled in the middle of a cell discards its open cell when the write is issued and counts its words. The first word after it is enabled again opens a new cell, with the sequence number that the discarded cell had and a stamp of its own.

After a flush of the ingress CDC FIFO, every channel that has opened a cell since the core reset moves its sequence number on by 16,384 at its next cell. The jump lies beyond the largest ring (2,048 positions) and short of the late half of the sequence space, so the egress takes the new cells as early. With the cells lost in the reset, which are missing at play, they make a run that re-arms the channel (see Channel start and re-arm), and the channel plays again from the new stamps plus ``L``. Without the jump the sequence would run on across the words lost in the reset, and the channel would play early by the length of the reset. The cells sent from the reset until the re-arm are lost, which takes about ``L`` plus the run of the channel's cells. A copy of an older cell then lies 16,384 behind the read point and is late.

The spray sends one queued cell at a time, eight words on eight consecutive cycles, to the next link in round-robin order that is up and has room. Re-spray cells take precedence over new cells.

Links
-----

Training
~~~~~~~~

A link comes up in these steps, which are repeated for every retrain:

1. Each lane sweeps its DELAYF through 128 taps. At each tap it first slips the gearbox until a K28.5 lands on a symbol boundary, which counts as an error if it fails within 256 symbols, and then counts code errors over 1,024 symbols. A K28.5 is taken only from the ninth symbol after a slip, because the symbols before it may still come from the old offset. It sets the tap at the centre of the widest error-free run. Every sweep starts with a wait of 256 symbols, so that the far end has time to fall back to training sets. The DELAYF is returned to a tap by a load (LOADN) and upward steps only, because the primitive ignores a step at either end of its range.
2. Word alignment slips the gearbox a bit at a time until a K28.5 lands on a symbol boundary and 16 consecutive training sets are seen with no code error.
3. Deskew delays the earlier lane by whole symbols until the K28.3 markers of both lanes arrive in the same pair. The skew is measured over 12 pairs, three periods of the marker. The marker repeats every four pairs, so skew is resolved only within one symbol either way, and the shortest matching delay is taken. The deskew delay is therefore at most three symbols. The two lanes of a link are routed together on the board, so their skew is far below one symbol (20 ns).
4. The PCS sends state 0x01 once aligned and deskewed, and 0x02 once it has received 16 training sets with state 0x01 or 0x02. The link is up when it has itself sent 16 complete training sets with state 0x02 and has received 16 with state 0x02. The first condition keeps one end from coming up while the other is still short of its count, which would let each knock the other down.

Every lane's tap, bit slip and gearbox phase and the link's deskew depth are kept after training for the stamp corrections and are readable by the host.

A fall back to training may cut a frame in progress. The far end drops it as a CRC error, and the cell is sent again by go-back-N.

A link is declared down when either lane counts 8 code or disparity errors in a block of 256 pairs (fixed blocks, not a sliding window), when no frame or set starts for 128 pairs (2.56 us), when a training set whose state is not 0x02 arrives while the link is up, or when the host resets the link. It then starts again at step 1. Training sets are never passed to the framer.

Go-back-N
~~~~~~~~~

- Cell frames carry a 7-bit sequence number that starts at 0 each time the link comes up.
- The receiver keeps the next expected sequence number. It accepts a frame only if the CRC is good, the sequence number is the expected one and the RX FIFO has room for a cell. Any other frame is dropped and counted by reason, and the frames that follow are dropped until the sender replays.
- ``ack`` is the sequence number of the oldest cell that the receiver has accepted but the merge has not yet read in full. A cell is thus acknowledged only after it has left the RX FIFO, so a link reset that flushes the FIFO loses no acknowledged cell. The framer counts cells from the RX FIFO's free space, which counts a word as read only once the merge has taken it.
- The sender frees ring entries up to ``ack``. A replay timer runs while cells are unacknowledged, no XOFF is received and ``ack`` does not move. After 500 link cycles (4 us) it sets the next cell to send back to ``ack`` and counts a replay.
- XOFF stops the sender from starting new cell frames. A frame in progress is completed.
- ``ack`` and ``xoff`` are taken from a cell frame whose CRC is good, even when its sequence number is not the expected one, and from an idle set whose two bytes are complements. An ``ack`` beyond the cells sent is ignored.
- A frame is started only when all eight words of the next cell to send are in the TX CDC FIFO, and an idle set follows every eight frames sent back to back.
- The framer tells the core side of the queue three things through one small FIFO: an acknowledgement, a replay (the core restarts its reader at the acknowledged cell) and, when the link comes up or the core returns from reset, a sync that sets the core's acknowledge and write points.
- While the RX FIFO holds no cell accepted since the link came up, ``ack`` is the next expected sequence number.
- A flush of the RX FIFO with the link up (a core reset) loses the cells that it holds. The receiver then expects again the oldest cell that the merge had not read in full when the flush began. It counts the cells in the FIFO from the free space of the last cycle before the flush, together with the expected sequence number and the cells accepted at that instant, because the FIFO reports no free space while it flushes. A frame whose commit falls in the first cycle of the flush is not taken by the FIFO and does not count as accepted.
- The replay timer runs while at least one sent cell is unacknowledged. It restarts when ``ack`` moves and after each replay, and after a replay the replayed cells count as unsent.
- A control pair or a pair with a code error inside a frame aborts the frame, which is counted as a CRC error. A start symbol that aborts a frame starts the next one.
- The framer checks a received ``ack`` against its window one cycle after the header. When a replay starts in that cycle, the next frame has just moved back to the old ``ack``, so a new ``ack`` moves it up.
- The 4 us timeout assumes at most 1 us of PCS and line delay each way. The reference model shows spurious replays from 1.5 us each way and lost cells at 5 Gb/s from 1.7 us, so this is a bound on the fabric's link delay, marked as assumed.

Re-spray
~~~~~~~~

New cells wait while any queue is re-spraying. If a link comes back while cells of its ring are still waiting to be re-sprayed and no other enabled link is up, those cells are dropped and counted in ``RESPRAY_DROPS``.

When a link goes down, the merge goes on draining the cells already in its RX FIFO, unless the link's domain is reset, which flushes them except for a cell that the merge is reading. The core side of the queue reads every cell from ``ack`` to the ring's write point and hands them to the spray, which sends them on other links ahead of new cells. The ring is then emptied. A cell that had reached the merge before its acknowledgement was lost arrives twice, and the merge drops the copy.

Rules from the protocol model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link protocol was model checked before its RTL was written (see *Protocol models*). Writing the model and its counterexamples gave these rules, numbered as in that document.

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

Egress merge and playout
------------------------

Merge
~~~~~

The merge takes whole cells from the ten RX FIFOs in round-robin order, eight words on eight consecutive cycles, with no idle cycle between cells. It checks the header, finds the cell's slot and writes the header and payload with SECDED check bits into the buffer.

Pages and slots
~~~~~~~~~~~~~~~

The buffer holds 2,048 slots of eight 72-bit words, in 256 pages of eight slots. Each channel's ring is a list of ``P`` pages (1 to 256) in the page table, an array of 32 x 256 entries of 8 bits written by the host. Ring position ``p`` (0 to ``8P-1``) lies in slot ``p mod 8`` of page ``table[channel][p div 8]``.

Each playing channel has a read point, the sequence number ``h`` and ring position ``q`` of the next cell to play. A cell with sequence ``s`` has offset ``d = (s - h) mod 65,536``:

- if ``d`` is 32,768 or more the cell is late,
- if ``d`` is ``8P`` or more the cell is early,
- otherwise its position is ``q + d``, less ``8P`` if that reaches ``8P``.

The slot table keeps a valid bit for each of the 2,048 slots. A cell whose slot is already valid is a duplicate. A cell whose header carries a word count other than the channel's egress ``W`` is dropped as a header error. Late, early and duplicate cells are dropped and counted, and cells for a channel that is clearing are dropped uncounted. Cells for a disabled channel are dropped and counted in ``DISABLED_DROPS``.

The read point advances, and the slot's valid bit is cleared, on the grant of the cell's last word. A cell for the read point whose test stage comes after its first word's grant is late and counts in the run. A cell whose test came before that grant and whose commit comes after it is the cell of rule P3, which is not played. A change of ``P`` is staged by the host and takes effect as rule P6 gives.

SECDED
~~~~~~

Each stored word is 64 data bits and 8 check bits of a Hsiao (72,64) code. Check bit ``i`` is the XOR of the data bits ``j`` whose column has bit ``i`` set. The columns are the 56 weight-3 bytes in ascending order followed by the 8 smallest weight-5 bytes in ascending order. A single-bit error is corrected and counted, a double-bit error is counted and the word is played as read.

Channel start and re-arm
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Behaviour
   * - Disabled
     - cells for the channel are dropped and counted
   * - Armed
     - the first cell sets ``h`` as rule P11 gives (its sequence less the reorder depth ``R``, or the kept ``h`` for a cell 0 to ``R - 1`` ahead of it) and ``q`` to 0, and starts the reorder window
   * - Window
     - cells are stored, and the lowest sequence stored is tracked with its position and stamp
   * - Playing
     - the read point is the lowest sequence stored at the end of the window, due at its stamp plus ``L``
   * - Clearing
     - the ring's valid bits are cleared one slot a cycle, then the channel is armed again, or disabled if its egress enable was cleared. One channel is swept at a time. A channel that enters Clearing in cycle ``n`` with no other sweep in progress has its first slot cleared in cycle ``n + 6`` and is armed from cycle ``n + 6 + 8P``, one cycle later for each cycle in which the sweep gives way. The sweep gives way to the playout's slot checks and clears and to its reads ahead, each of which delays it by a cycle, and its page look-ups take the cycles that the playout's look-ups leave

Clearing the egress enable sends a channel in Window or Playing through Clearing to Disabled, and an armed channel straight to Disabled.

A channel goes from Playing to Clearing after a run of consecutive late, early or missing cells whose length the host sets (16 by default), for example when a source has paused for longer than its ring spans. Rule P9 gives what the run counts and when. When the run is reached the channel enters Clearing at once, and a cell in play is cut short (rule P10).

So that no block starts after the one that reaches the run, the scheduler withholds a channel's first word while the run, the late or early cells on their way to it and the channel's first words of the nine cycles before that may still prove missing add up to the run length. The channel keeps its credit and the bus carries no word in that cycle.

A first word whose slot was read valid before its grant cannot prove missing, because only the playout's clear after the cell plays and the Clearing sweep clear a valid bit. When a cell's first word is granted, the playout reads the slot of the channel's next cell in a cycle that its slot checks and clears leave free, and it takes a start cell as known valid. A stream with no late, early or missing cell, whose reads ahead are all made, is then not held back at any run length. The read is skipped when the next cell's page has not arrived, and a third read waiting for the port is dropped. Near the run, a first word that is not known valid then holds the channel's next first word back until ten cycles after its own grant.

At a start the first cell to arrive sets ``h`` at most ``R`` cells behind it, so cells more than ``R`` behind it are late. Because the fabric may skew links by up to 18 us (2 to 20 us of delay), a channel whose cells in 18 us outnumber ``R`` may lose its first cells at every start, and ``R`` (at most 15) bounds the skew that a start tolerates to ``R`` of the channel's cells.

A channel never starts from a cell that is already due. In Armed and Window such a cell is dropped as late, because a cell left open across a source pause carries a stale stamp. If the lowest cell stored is due by the end of the window, the channel re-arms instead of starting late. The reorder window must therefore be shorter than ``L - F - D_max`` for every channel, and the least ``L`` leaves 29.5 us for it against the default of 20 us.

Scheduler and NCO
~~~~~~~~~~~~~~~~~

Each channel has a 48-bit NCO that adds its increment ``I`` every core cycle once the channel is playing. Every carry out of bit 47 earns one word credit, so the word rate is ``I x 1e8 / 2^48`` per second. The scheduler grants one word a cycle, round robin among channels with credit, and the egress bus carries the granted word. A cell at the read point plays its ``W`` payload words and is then cleared from the slot table. If the slot is empty when its first word is granted, ``W`` filler words of zero are played with ``valid`` high, and the cell is counted as missing.

On the tick at which the channel's first cell is due, the accumulator is loaded with ``2^48 - I``, so the add of that tick carries. The first word is earned on the due tick with a residue of 0, and every channel starts at exactly its stamp plus ``L`` whatever its rate. Starting from 0 instead would put every word of a channel one word period late, 31 us for a 2.048 Mb/s channel, which no loop could remove without breaking the rate target.

Phase detector
~~~~~~~~~~~~~~

The phase detector works from the NCO's credits, never from the grant, because the grant can wait up to 31 cycles when credits of several channels coincide, and up to 10 more near the re-arm run, where a first word may be withheld. The credit that starts a cell is the one after every ``W`` credits. On the first such credit at or after the channel's start, the detector records the tick ``t``, the accumulator after the carry ``a`` (the residue, 48 bits) and the sequence number of the cell that the credit starts. When that cell's header is read for play, the sample is completed with ``e = t - (stamp + L)``, saturated to 16 bits signed. The exact credit instant is ``t - a / I`` cycles, so ``e x I - a`` is the phase error in units of ``2^-48`` words, which the DPLL engine computes. A missing cell completes no sample and discards the pending one. The detector then records again on the first credit that starts a cell at or after tick ``t + 128``, where ``t`` is the record tick of the discarded sample. The discard itself is known only when the slot check after the grant returns, so recording again from it would depend on the grant, which the reference model does not reproduce. The bound of the DPLL engines section keeps every discard less than 128 ticks after ``t``. ``e`` is taken modulo 2^32 as a signed number before it is saturated.

A completed sample is held until an update tick takes it or discards it as stale (see DPLL engines), and the detector records nothing meanwhile except after a restart, as below. It records again on the first credit that starts a cell at or after the apply tick of that update, whether or not a new increment is loaded there. A channel that restarts records from its start as above. The apply tick of an earlier update then leaves a pending record, or a detector waiting after a missing cell, alone. A detector whose sample has already completed records again from that apply tick, and its new sample replaces the held one.

DPLL engines
~~~~~~~~~~~~

Four engines in the arith domain serve eight channels each (engine ``k`` serves channels ``8k`` to ``8k+7``). The schedule is kept in core ticks so that the RTL and the model agree to the bit. Channel ``c`` is updated once every ``U = 2^17`` ticks (1.31072 ms), on its update tick, where ``tick mod 2^17 = 4096c``. On that tick the core takes the channel's completed phase sample, if there is one that was recorded at least 128 ticks before (the update tick less ``t``, taken modulo 2^32 as a signed number, is 128 or more), and hands it to the engine. The age is taken against the nominal update tick, where ``tick mod 2^17 = 4096c``, also when the card tick skips it and the update fires on the tick after. A sample recorded later stays held for the next update tick. The engine returns the new increment, which is loaded on the apply tick 2,048 ticks later. A channel with no sample to take on its update tick is left alone, which is the holdover, and so is a channel whose engine has not answered by the apply tick (its domain is in reset).

The age rule makes the choice of update depend on ``t`` alone and not on the instant of completion, which follows the grant that the reference model does not reproduce. It needs every sample to complete less than 128 ticks after its record, so that a sample old enough for an update tick has completed by then in the RTL and in the model alike. The path from the cell-start credit to the completion is bounded as follows.

.. list-table::
   :header-rows: 1

   * - Term
     - Ticks
     - Source
   * - NCO behind the card tick
     - 3
     - ``t`` is the tick of the add, which the NCO makes three cycles after the card tick
   * - credit to the earliest grant
     - 6
     - credit count, report to the scheduler, its request and choice registers, grant register
   * - round robin
     - 31
     - one grant of every other channel with credit
   * - first-word withhold
     - 10
     - only near the re-arm run (see Channel start and re-arm)
   * - grant to buffer read
     - 3
     - playout registers
   * - buffer read and SECDED decode
     - 8
     - the header leaves its decoder eight cycles after the read
   * - completion
     - 2
     - completion and hand-over registers
   * - skip of card time
     - 1
     - a slew of at most 100 ppm skips a tick at most once in 10,000 cycles

The sum is 64 ticks while no earlier credit of the channel waits for its grant, with the grant waiting for the first-word withhold as well as the round robin. Each credit of the channel's own still waiting adds at most one round of 32 cycles. The 128 ticks therefore cover one such credit with a margin (96 ticks), and two would reach exactly 128, which the rule does not allow. Pages add no wait, because the next page is looked up while the current one plays. A channel that the run cap holds back below its rate (see Channel start and re-arm) falls behind its credits and is not covered. The RTL simulation stops on a sample that completes, or is discarded by a missing cell, 128 ticks or more after its record.

All values are two's complement, shifts are arithmetic (rounding towards minus infinity) and products are exact.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Width
   * - phase error in words
     - ``phi = e x I - a``
     - 66 bits signed
   * - proportional term
     - ``p = phi >>> (KP + 2s)``
     - 66 bits, then saturated to 48 bits
   * - integral
     - ``z = sat48(z + (phi >>> (KI + 4s)))``
     - 48 bits signed
   * - new increment
     - ``I = clamp(B + z + p, B - (B >> 13), min(B + (B >> 13), 2^48 - 1))``, with the integral just updated
     - 48 bits unsigned

``e`` and ``a`` come from the channel's sample and ``I`` is the channel's increment, which has not changed since the sample was recorded because recording starts at the apply tick. ``B`` is the host-set increment (``INCREMENT_HIGH`` and ``INCREMENT_LOW``), so the loop can pull a channel by at most 122 ppm. ``KP`` and ``KI`` are host-set shifts, 20 and 25 by default, and ``s`` is the channel's stage.

The proportional term alone gives a time constant of ``2^(KP+2s)`` ticks. The integral term adds ``phi x 2^-(KI+4s)`` once every ``2^17`` ticks, so with (``KP``, ``KI``) = (20, 25) the loop is critically damped with a natural frequency of ``2^-21`` radians a tick (7.6 Hz). Each stage moves the proportional shift by two and the integral shift by four, which keeps the damping and divides the natural frequency by four. A channel starts in stage 0 and moves to stage ``s+1`` after ``64 x 4^s`` updates, up to the last stage ``S`` (host-set, 4 by default). Stages count only while below ``S``, and lowering ``S`` leaves a channel's stage where it is. Each stage then runs four radians of its natural frequency. With ``50 x 4^s`` updates a stage runs only 3.1 radians, a fifth of the acquisition error carries into the next, and the reference model shows a 50 ppm source missing the rate target by 0.017 ppm (see the run record of the rate target).

.. list-table::
   :header-rows: 1

   * - Stage
     - Proportional time constant
     - Natural frequency
     - Duration
   * - 0
     - 10.5 ms
     - 7.6 Hz
     - 84 ms
   * - 1
     - 42 ms
     - 1.9 Hz
     - 336 ms
   * - 2
     - 168 ms
     - 0.47 Hz
     - 1.34 s
   * - 3
     - 671 ms
     - 0.12 Hz
     - 5.37 s
   * - 4
     - 2.68 s
     - 0.030 Hz
     - to the end

Stage 0 acquires a source up to 50 ppm off ``B``. A critically damped loop peaks at ``df / (e x wn)``, which is 386 ns of phase error at 50 ppm. Because updates hold for ``2^17`` ticks and apply 2,048 ticks late, the bit-exact loop peaks at 413.5 ns, and at 455 ns with 32 channels whose credits collide, well within the ring margin, where a loop of 0.1 Hz from the start would peak near 30 us and overflow the ring. Stamps and play times are quantized to 10 ns, and 0.01 ppm over one second is 10 ns of drift, so only the last stage, at 0.03 Hz, is narrow enough for the rate target. The target is therefore judged over one second that starts after the last stage is reached (5,440 updates, 7.13 s after the channel starts), with the source anywhere within 50 ppm of ``B``.

A channel whose ``|e|`` exceeds the host-set limit (``RECENTRE_LIMIT``, 100 ticks by default) goes back to stage 0 with its integral kept. The recentring update itself runs at stage 0 and counts as the first update of that stage. The C++ model implements these operations bit for bit.

The card tick repeats or skips a value while card time slews, so an update or apply tick fires when the low 12 bits of the tick reach or pass 0 or 2,048 in a step of one or two. A host write of ``INCREMENT_HIGH`` makes the sample held at that moment stale. With none held, it makes the next sample to complete stale, unless the detector is idle waiting for the apply tick of an update that took a sample, because that detector records only after the write. A stale sample is never used, and an apply tick that meets a host write of any channel is dropped. An update tick that takes a stale sample discards it. A re-arm keeps the channel's increment, integral and stage. ``DPLL_STATE`` shows the cleared integral and stage a few cycles after the write.

An arith reset restarts every channel at stage 0 and loses the update in flight. A core reset loses the held samples and the update in flight but keeps the engines' state, and a clear still waiting in the crossing is lost with it, so that channel's integral is not cleared.

Each engine works on one update at a time and computes it bit-serially, least significant bit first, in five passes: the phase error, the proportional term, the integral, the sum and the clamp. An update takes 302 + KP + KI + 6s arith cycles, at most 470 (7.52 us), which leaves 12.96 us of the 20.48 us between the update and apply ticks for the two crossings. A request crosses to the arith domain as four 48-bit words (the residue, the increment, the base, and a last word with the clear flag, tag, channel and error), and a clear is the last word alone, so a request cut short by a flush is overwritten by the next. An engine takes a clear at once, even during an update, and a clear of the channel being updated takes effect after that update, in the order of their ticks.

Rules from the pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge and playout pipeline was model checked cycle by cycle (see *Protocol models*), with the stages below, counted from the header leaving the RX FIFO. The merge never stalls.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 1
     - classify
     - header check, channel state, offset ``d``, late or early, ring position, arming
   * - 2
     - look-up
     - page table read, slot address
   * - 3
     - test
     - slot table read and classification again, word 0 written if the slot is free
   * - 4 to 10
     - write
     - words 1 to 7 written
   * - 10
     - commit
     - classification again, valid bit set at the end of the cycle

- P1. The merge has the stages of the table above and never stalls. The slot table is written at the end of a cycle, and a read in the same cycle sees the old value. The slot table has three writers: the merge's set, the playout's clear and the Clearing sweep. The merge's set can meet either of the others in one cycle, while the sweep gives way to the playout's own accesses.
- P2. The test stage and the commit stage classify the cell again against the current read point, ring size and channel state. The first word is written only if the cell is neither late nor early, lands on the same ring position as at classification, and its slot is not valid. The valid bit is set at commit only if the cell still lands on that position. A cell dropped by either check is counted late.
- P3. The playout reads the valid bit of the read point's slot on the grant of the cell's first word and plays the slot or ``W`` words of filler. On the grant of the last word it clears that slot's valid bit, whether it played the cell or filler, and advances ``h`` and ``q`` in the same cycle. A cell made valid after the first word's grant is not played.
- P4. When the playout clears a slot in the cycle that the merge sets it, the slot stays invalid.
- P5. The playout never reads a slot in the cycle the merge writes it, with no bypass, because the merge writes only a slot that is invalid at its test and stays so until its commit, and the playout reads only a slot that was valid at its first word.
- P6. A change of ``P`` takes effect when ``q`` wraps to 0 for the second time after it is staged, or at once when the channel is armed. After the first of those wraps, a cell whose position lies past the next wrap is early if that position is at or beyond ``8P`` of the staged size. The host stages one change at a time.
- P7. A page that leaves a ring at a wrap can still receive the last words of a cell whose test passed before the wrap (at most seven words, 70 ns), and that cell is then dropped at commit. The host gives such a page to another ring only after two laps of the old ring have been played since the write.
- P8. The reorder window ends when its timer expires and at least one cell has been stored. The lowest sequence is tracked at commit. Cells still in the pipeline when the window ends are placed by P2 against the new read point.
- P9. The run that re-arms a channel counts late and early cells at classification and cells dropped by P2. It counts a missing cell when the slot check of its first word returns, eight cycles after the grant, while the filler block in play plays on. It counts only while the channel is playing. A cell stored or a cell played from its slot resets it. Duplicates neither count nor reset it. A cell counted missing that arrives later counts again, as late.
- P10. When the run is reached the channel enters Clearing at once. The playout stops, and a cell in play is cut short. Cells of the channel are dropped uncounted while it clears, and cells still in the pipeline fail P2.
- P11. The read point ``h`` is kept through Clearing and Armed. The first cell after a re-arm is dropped as late if it lies 1 to 2,048 sequence numbers behind the kept ``h``, and the channel stays armed. Otherwise it arms the channel with ``h`` set to its sequence less ``R``, except that the kept ``h`` stays when the cell lies 0 to ``R - 1`` ahead of it. The band covers the 553 cells by which a copy can trail its original (L11). A source that restarts its sequence within the band behind ``h`` waits until it passes ``h``, at most 2,048 cells. A core reset and a disable clear the kept ``h``, so the next arming cell sets ``h`` to its sequence less ``R``.

Time
----

Raw time and card time
~~~~~~~~~~~~~~~~~~~~~~

Each domain fed by the reference keeps raw time, a count of its own cycles: ticks of 10 ns in the core and 8 ns in each link side. The core toggles an epoch level every eight ticks and, 32 ticks into every 4,096, sends each link side the raw time of the next toggle. The left link clock has its edges on a 2 ns grid and the core clock 0.75 ns after it, set by the fine phase of PLL LL. Which core edge of a 40 ns period lies 2.75 ns after a link edge depends on the release of the core reset and on the phase of the link clock's divider. Each side's raw time base therefore samples a toggle of its link clock in the core domain. Once in every four core cycles a sample repeats the one before, and that sample was taken 2.75 ns after a link edge. The base passes each epoch toggle on at the next core edge of that kind, 1 to 4 ticks late, so the link side samples it at the link edge 6 ns of raw time later, and sends the delay with the value. The link side loads its count from the value, the delay and these fixed 6 ns, so at every link edge its count equals the grid time of that edge, which the core's count takes 0.75 ns later. Left raw time therefore runs ahead of the core's by 0.75 ns less the skew of the link clock's tree behind the core clock's, -0.15 to +0.45 ns. This holds only while the crossings of the base arrive within their windows (*Clock and reset plan*, Timed crossings).

The phase is taken once the repeat has come in the same core cycle of the 40 ns period four times in a row. It is then held until the core reset, so that a link edge close to a sampling edge cannot move the load by 2 ns between two values. A link clock that stops (a repeat in two core cycles in a row) drops the phase, and it is taken again once the clock runs. No value is sent while the phase is not known.

``raw_valid`` is low while the FIFO of values flushes, which a reset of either the core or the link side causes, and stays low until the first load. After a core reset alone the first load comes about 0.45 us after the core reset's release. At power-up and after PLL LL relocks, the link clock starts about 1.1 us after the core reset's release, so the value sent 32 ticks after the release is missed and the first load comes 41.40 to 41.43 us after the release.

The right link side runs from PLL LR, whose phase to PLL LL is unknown. Its base works the same way, but the repeated sample then falls anywhere from the arrival time ``a`` of its phase sampler to ``a + 2`` ns after a link edge. Its raw time therefore differs from the core's by between ``a - 2`` ns and ``a``, each widened by 0.25 ns of setup, hold and jitter, which is -2.25 to +1.75 ns with the sampler's arrival bounded to 1.5 ns. After each start the phase is measured by sampling a 62.5 MHz toggle of the right link clock with the left edge clock over 2^16 cycles. The measured phase has a resolution of 2 ns, and it is used only until a left link has calibrated the right side (below).

Card time is kept in the core as a count of ticks ``n`` and a phase ``f`` in units of 2^-16 ns, below 10 ns. It reads as ``10n + f`` ns with 16 fraction bits, a 64-bit nanosecond count and a 16-bit fraction. Every core cycle it advances by 10 ns plus the servo's slew ``v`` (32 bits signed, in units of 2^-32 ns a cycle, limited to 100 ppm), so the phase is kept to 2^-32 ns inside the time unit. When ``f`` passes 10 ns the count takes an extra tick, and when it falls below zero a tick is skipped, so the tick that stamps cells stays within 10 ns of card time. The servo may set card time in one step only before its first lock. After that it moves card time only by slewing. The step moves the due time of every cell already in the buffer, so channels are enabled only after the first lock (see the interface's time registers).

Stamps and corrections
~~~~~~~~~~~~~~~~~~~~~~

The stampers take the raw link time of the cycle in which the first bit of a K23.7 symbol pair is sent or received, with the position of that bit in the four-bit gearbox word (2 ns steps). The receive stamp is then corrected, every term read back after each training:

- the receive path latency of the PCS is subtracted: 137 ns, or 141 ns when bit 2 of ``rx_stamp_phase`` is set, plus 2 ns a bit slip, plus 10 ns for each symbol of ``deskew_delay`` (the mean of the two lanes), plus 12.5 ps for each DELAYF tap of either lane (the mean of the two lanes' delays), all measured in simulation through the RTL,
- the transmit path latency is added: 66 ns, or 70 ns when bit 1 of ``tx_stamp_phase`` is set,
- both stamps are corrected by half the board asymmetry ``A`` (``ASYMMETRY``, picoseconds, signed, the master-to-card delay less the card-to-master delay), computed as ``(A x 131) >>> 2`` in units of 2^-16 ns.

Link raw time counts ns modulo 2^32, and the core rebuilds the full time. The card tick may advance by 0 or 2 in one cycle while card time slews, so no logic waits for one exact tick value. The delay request carries a zero time (a two-step exchange). The right side's phase measurement is not built yet; it enters the time unit on its ``side_phase`` port.

Time messages
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - type: 0x01 sync, 0x02 delay request, 0x03 delay response
   * - 1
     - request number, echoed in the response
   * - 2 to 9
     - time in ns, 64 bits, most significant byte first
   * - 10, 11
     - fraction of a ns, 16 bits
   * - 12 to 15
     - zero

The master sends a sync on every link every 1.048576 ms with ``t1``, its own corrected send time of the message. The card sends a delay request on every link after each sync, with ``t3``, and the master answers with ``t4``, its corrected receive time of the request. With the card's corrected receive time ``t2`` of the sync, the link's offset is ``o = ((t2 - t1) - (t4 - t3)) / 2`` and its delay ``d = ((t2 - t1) + (t4 - t3)) / 2``. Time messages use well under 1 % of a link.

Servo
~~~~~

Every link's offset is tracked at every exchange. The servo steers card time by the offset of one link, the measurement link, with a PI filter in the core domain, pipelined. It updates every 2^16 ticks (655 us) and the new slew applies 128 ticks later: ``e = sat32(o + D - K)``, ``y = sat32(y + e)``, ``v = clamp(-((e >>> 2) + (y >>> 6)), -65 x 2^16, 65 x 2^16)``, with ``o`` in units of 2^-16 ns and ``v`` in units of 2^-32 ns a tick (100 ppm at the limit). The bit-exact model showed that a slew in units of 2^-16 ns a tick is too coarse (one unit is 1.5 ppm, about 1 ns in one update) and that the gains first written here had the wrong sign and a loop gain above 2, which ran away or limit-cycled at 34 ns; these gains replace them. Each other link's offset is kept as its difference to the measurement link, averaged over 64 exchanges. When the measurement link is lost the servo holds ``v`` and, within 1 ms, takes the lowest-numbered link that is up and has committed an exchange since it came up, correcting its offsets by the kept difference, so card time takes no step. A link that has not completed an average of 64 exchanges since the last lock has no kept difference, and its latest offset less the last offset of the measurement link is used instead. A forced link (``SERVO_CONTROL`` bit 4) is taken at the next update in the same way. The new measurement link's own difference is then zero, and the others are rebased onto it. The same difference calibrates the right link side against the left, which removes its 2 ns phase measurement from the budget once any left link has run 64 exchanges. Without a loss, the servo moves from a right link to a left one only once the left link's average is complete. Because the fabric is frequency synchronous, holdover drifts only with reference wander.

Event log
~~~~~~~~~

The event log keeps the last 512 events in three EBR, each with a 64-bit card time in ns and a 32-bit code. The time is the card time at which the event is written, which trails the event by up to 32 core cycles for each event queued before it. The codes are: 1 training step, 2 link up, 3 link down, 4 servo state, 5 change of measurement link (the value is the old link, with bit 8 set for a calibration), 6 channel re-arm. ``TICK`` at 0x0105 is answered by the time unit.

Time budget
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Term
     - Bound
     - Basis
   * - Stamp resolution after the tap correction
     - 0.1 ns
     - 25 ps taps, eye centre found to 100 ps (assumed)
   * - DELAYF step tolerance
     - 0.35 ns
     - 64 taps to the eye centre at up to 22 % error a step (assumed)
   * - Gearing and buffer delays
     - 0
     - counted in whole cycles and bits, read back after training
   * - PLL phase offsets
     - 0.45 ns
     - left raw time ahead of the core's by the core clock's 0.75 ns phase less the skew of the left link clock, 0.30 to 0.90 ns (0.40 ns of routed clock paths and -0.10 to +0.50 ns for the ECLKSYNCB, CLKDIVF and global tree delays, assumed), while the left phase sampler meets its window (*Clock and reset plan*, Timed crossings); the right side is calibrated against a left link
   * - Board asymmetry residual
     - 1.0 ns
     - the host's register, from board data (assumed)
   * - Master stamp error
     - 1.0 ns
     - fabric master (assumed)
   * - Servo noise
     - 0.5 ns
     - bit-exact model with modeled link delays and retrains
   * - Sum
     - 3.40 ns
     - against the requirement's 4 ns

Crossings and resets
--------------------

Every crossing between two clocks is treated as asynchronous and is one of three kinds: a Gray-pointer FIFO, a handshake with bundled data held stable, or a two-flop synchronizer of a level. The only synchronous multi-clock paths are inside the IDDRX2F and ODDRX2F gearing and the two synchronizers of the left raw time base, whose first flops are timed (Raw time and card time).

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer. The sources are ``reset_n``, loss of lock of the domain's PLL, loss of the reference, and the host reset register. A flush discards what a FIFO holds: a write-side reset therefore loses the words still in the ingress FIFO and the cells still in a link's RX FIFO, which the fabric replays because they were never acknowledged.

FIFO state is never cleared by either domain's reset directly, because an asynchronous clear of one side's pointer can reach the other side before the reset does and make it read stale words or lose one. Register requests and other bundled data cross in small FIFOs, so the same rule covers every handshake. Pointers and flush states take their values at configuration. Each side of a FIFO has a flush state that moves through RUN, FLUSH, WAIT and DONE in Gray order (00, 01, 11, 10), and each side sees the other's state through a two-flop synchronizer, so the copy is always a state that the other side really held. Each side's own reset is seen through a two-flop synchronizer too.

.. list-table::
   :header-rows: 1

   * - State
     - Port
     - Leaves when
     - To
   * - RUN
     - open
     - its reset is seen, or the other side is in FLUSH or WAIT (the read side waits for ``read_hold`` to fall unless its own reset is seen, so a cell in progress is finished)
     - FLUSH
   * - FLUSH
     - blocked, pointers kept
     - the other side is in FLUSH or WAIT, so both ports are blocked
     - WAIT, with the side's pointers cleared
   * - WAIT
     - blocked, pointers held clear
     - its reset is released and the other side is in WAIT or DONE
     - DONE
   * - DONE
     - blocked, pointers held clear
     - its reset is released and the other side has left WAIT
     - RUN

The pointers are kept through FLUSH because the reader may still be finishing a cell from them, and a commit is taken only in RUN, so that words the flush must drop are never published. While a side is not in RUN its level output (``write_free`` or ``read_level``) reads zero. Both levels are registered. ``write_free`` is exact for the write port and ``read_level`` for the read port, and each lags the other side's pointer by the synchronizer, so it may understate but never overstates. ``write_ready`` may stay low for one cycle after a take or an abort that left room, because room is then judged from the free count of the cycle before.

The RX FIFO releases a word to its writer when the merge takes it, not when the word is fetched into the FIFO's output register. A flush that drops the output register therefore never lets the framer count that word as read. The RX FIFO holds 512 words, output register included. The other FIFOs release a word when it is fetched and hold one word more than their depth. A side whose clock stops stays where it is, and the live side then stays blocked in WAIT until the stopped side's clock returns and it catches up. A side uses the other's pointer only in RUN, which it reaches at least two transitions after the other side cleared its pointer, so a stale copy in the synchronizer is never used.

A time stamper writes an exchange into its crossing FIFO as seven words, which the core sees only once the last one is committed. A flush drops the words of an exchange that were written but not committed, so the stamper returns to the exchange's first word while its write side flushes and writes the whole exchange again once the FIFO is open. The core never takes an entry without its head word.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - Effect
   * - ingress
     - the ingress CDC FIFO is flushed, open cells are discarded and counted, and every channel restarts with its next word and a sequence number 16,384 ahead, so that the egress re-arms it and its cells are lost until then
   * - core
     - the egress bus is idle from the second core clock edge after the reset asserts (the word already launched leaves the DDR cells on the first), every core-side state is cleared, the links' FIFOs are flushed, the buffer is emptied and every channel is armed again, so cells in the card are lost; links stay trained, and each framer then sends the core a sync, so the unacknowledged cells still in a ring's memory are replayed while its unsent cells are lost
   * - link, one side or one link
     - the link's PCS and framer restart training, its TX CDC FIFO and RX FIFO are flushed, its ring is re-sprayed, and the fabric replays the unacknowledged cells of the flushed RX FIFO
   * - arith
     - the DPLL engines stop and every NCO keeps its increment
   * - host
     - the SPI port and the host-domain registers return to their reset values, other domains keep running

Unit boundaries
---------------

The units meet at the signals below. A *cell stream* carries a cell as eight words on eight consecutive cycles with ``valid`` high, ``first`` high on the header word. Its ``ready`` is looked at only on the cycle before a cell starts and means that the sink takes a whole cell. Event counters are fed with one-cycle strobes in the domain that sees the event.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Domain
   * - top I/O
     - ingress SAR
     - ``bus_valid``, ``bus_channel[4:0]``, ``bus_data[63:0]``, registered after the IDDRX1F cells
     - ingress
   * - ingress SAR
     - spray
     - cell stream ``seg_*``
     - core
   * - spray
     - link queue ``l``
     - cell stream with one ``ready`` a link (room for a cell and link up)
     - core
   * - link queue ``l``
     - spray
     - re-spray cell stream ``respray_*``, one at a time by round robin
     - core
   * - link queue ``l``
     - framer ``l``
     - TX CDC FIFO of 72-bit entries ``{first, sequence[6:0], data[63:0]}``
     - core to link
   * - framer ``l``
     - link queue ``l``
     - acknowledgements, replay requests and syncs by handshake (rule L4), ``link_up`` by synchronizer
     - link to core
   * - framer ``l``
     - PCS ``l``
     - TX pair, lane ``n`` in data bits ``8n+7:8n`` and in bit ``n`` of ``k``: ``tx_pair_data[15:0]``, ``tx_pair_k[1:0]``, held by the framer and taken on ``tx_pair_take``, which is never asserted on two cycles in a row
     - link
   * - PCS ``l``
     - framer ``l``
     - RX pair ``rx_pair_valid``, ``rx_pair_data[15:0]``, ``rx_pair_k[1:0]``, ``rx_pair_error``, and ``link_up``; while ``rx_pair_error`` is set, data and ``k`` carry no meaning
     - link
   * - PCS ``l``
     - time link ``l``
     - ``rx_stamp``, ``rx_stamp_phase[2:0]``, ``tx_stamp``, ``tx_stamp_phase[2:0]``, ``link_up``, ``training_step[2:0]``, ``lane_tap[13:0]``, ``lane_bit_slip[7:0]``, ``deskew_delay[2:0]``
     - link
   * - framer ``l``
     - time link ``l``
     - ``time_receive_valid`` for one cycle with ``time_receive_body[127:0]``, byte 0 in bits 127:120
     - link
   * - time link ``l``
     - framer ``l``
     - ``time_send_valid`` and ``time_send_body[127:0]``, held until the PCS takes the K23.7 pair (``tx_stamp``)
     - link
   * - time link ``l``
     - time unit
     - crossing FIFO of 39-bit entries, seven for an exchange and one for a link event, each visible to the core at its last word
     - link to core
   * - egress
     - time unit
     - ``rearm`` for one cycle with ``rearm_channel[4:0]``
     - core
   * - time unit
     - ingress SAR, egress, DPLL port
     - card ``tick[31:0]``
     - core
   * - framer ``l``
     - merge
     - RX cell FIFO of 64-bit words, read a whole cell at a time
     - link to core
   * - egress
     - top I/O
     - ``egress_valid``, ``egress_channel[4:0]``, ``egress_data[63:0]``, registered before the ODDRX1F cells
     - core
   * - host port
     - every domain
     - register request ``{write, address[15:0], data[31:0]}`` and response ``{data[31:0], status[1:0]}`` by handshake
     - host to each
