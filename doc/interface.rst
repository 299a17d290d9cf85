SAR line card interface
=======================

This document gives what is seen at the card's ports and registers. Formats, rates and the behaviour behind the registers are in the *SAR line card FPGA specification*.

Host port
---------

The card CPU reaches the registers over SPI mode 0 (clock idle low, data sampled on the rising edge of ``spi_sck``, changed on the falling edge), most significant bit first, with ``spi_sck`` up to 10 MHz. The port samples the SPI pins with the 50 MHz ``host_clk``, so it stays up when the reference fails. A frame is nine bytes with ``spi_cs_n`` low throughout.

.. list-table::
   :header-rows: 1

   * - Byte
     - MOSI
     - MISO
   * - 0
     - command: 0x01 read, 0x02 write
     - 0x00
   * - 1, 2
     - address bits 15:8, 7:0
     - 0x00
   * - 3
     - don't care (turnaround)
     - 0x00
   * - 4 to 7
     - write data bits 31:0 from the top byte down, don't care for a read
     - read data bits 31:0 from the top byte down, zero for a write
   * - 8
     - don't care
     - status

.. list-table:: Status byte
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - access done: set for every well-formed access that ended, whatever its outcome (bits 1 and 2 included), and clear for a bad command byte and for a read whose data was late
   * - 1
     - the register's domain was in reset, the access had no effect and read data is zero
   * - 2
     - no register at that address
   * - 3
     - bad command byte
   * - 4
     - the domain did not answer within 64 host cycles
   * - 7
     - ``alarm_n`` was asserted at the edge that starts the status byte

A read is issued after the second address byte, and the turnaround byte gives it 800 ns at 10 MHz to cross to its domain and back: a read through a register bridge takes 8 to 11 host cycles plus the register block's answer of at most 16 domain cycles. A write is issued after its last data bit and completes before the status byte. Read data that was not ready four host cycles before the edge that samples its first bit is not used, and the access is then reported without bit 0 set. A frame cut short by ``spi_cs_n`` going high before its last data bit does nothing. A write whose last data bit was sampled takes effect even if the frame is cut in its status byte. Addresses are of 32-bit registers. A bridge request carries its kind (read, write, snapshot, snapshot with clear), so no address is reserved for the snapshot, and a domain in reset is skipped by it. A write to a read-only register completes with no effect.

Register map
------------

Access: RO read only, RW read and write, W1C write one to clear, WO write only (reads as zero). Bits outside a register's fields read zero, and signed fields (``ASYMMETRY``, ``PHASE_SAMPLE``) read sign-extended to 32 bits. Counters are 32 bits and wrap. A read of a counter returns the value held at the last snapshot.

A reset of one domain alone returns that domain's registers to the values of the reset column, in the link and arith domains as well as the core. The page table is kept through every reset.

Host domain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5A520001
     - design identifier and version
   * - 0x0001
     - ``SCRATCH``
     - RW
     - 0
     - free for the host
   * - 0x0002
     - ``RESET_CONTROL``
     - RW
     - 0
     - bit 0 core, 1 ingress, 2 left links, 3 right links, 4 arith, 16 to 25 links 0 to 9; a bit set holds that reset
   * - 0x0003
     - ``RESET_STATUS``
     - RO
     -
     - bits 0 to 4 as above, set while the domain is in reset; bit 8 PLL LL lock, 9 PLL LR lock, 10 PLL UR lock, 11 reference present
   * - 0x0004
     - ``ALARM_STATUS``
     - W1C
     - 0
     - bit 0 reference lost, 1 PLL unlocked, 2 link down (any ``link_up`` falling), 3 cell dropped, 4 ECC error, 5 channel re-armed, 6 ingress overflow. A bit whose cause persists (reference absent, PLL unlocked) is set again in the cycle after a clear
   * - 0x0005
     - ``ALARM_MASK``
     - RW
     - 0x7F
     - a bit set masks the alarm of the same bit
   * - 0x0006
     - ``SNAPSHOT``
     - WO
     -
     - writing bit 0 copies every counter into its read register, bit 1 clears the counters at the same time
   * - 0x0007
     - ``REFERENCE_COUNT``
     - RO
     -
     - reference clock edges counted in the last 2^16 host cycles; the reference is lost when a count falls outside 32,768 +/- 4,096 or no edge comes for 64 host cycles. A window in which no edge came for 64 host cycles is dropped, and the next one starts at the first edge after it, so a returning reference is judged on whole windows only

Core domain
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0100
     - ``LATENCY``
     - RW
     - 5,200
     - ``L`` in ticks of 10 ns, 16 bits
   * - 0x0101
     - ``REORDER_WINDOW``
     - RW
     - 2,000
     - window in ticks, 16 bits
   * - 0x0102
     - ``REORDER_DEPTH``
     - RW
     - 4
     - ``R`` in cells, 4 bits
   * - 0x0103
     - ``REARM_RUN``
     - RW
     - 16
     - run of late, early or missing cells that re-arms a channel, 8 bits; 0 turns the re-arm and the first-word withhold off
   * - 0x0104
     - ``LINK_ENABLE``
     - RW
     - 0x3FF
     - bit ``l`` lets the spray use link ``l``
   * - 0x0105
     - ``TICK``
     - RO
     -
     - card tick at the last snapshot
   * - 0x0110 to 0x0117
     - ``INGRESS_DROPS``, ``POOL_DROPS``, ``HEADER_ERRORS``, ``ECC_CORRECTED``, ``ECC_UNCORRECTED``, ``RESPRAY_CELLS``, ``CELLS_SPRAYED``, ``CELLS_MERGED``
     - RO
     -
     - counters; ``CELLS_SPRAYED`` counts new cells only and ``CELLS_MERGED`` every cell the merge reads. ``INGRESS_DROPS`` counts the words lost ahead of segmentation: words that find the ingress FIFO full or flushing (at most 65,535 for one unbroken stretch), and the words that a flush of the FIFO discards, in the FIFO and in open cells. Words that arrive while the ingress domain itself is in reset are never captured and are not counted
   * - 0x0118
     - ``DISABLED_DROPS``
     - RO
     -
     - cells dropped at the merge for a disabled channel

Channel ``c`` (0 to 31) has its registers at ``0x0200 + 16c``, in the core domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``INGRESS_CONTROL``
     - RW
     - 0x70
     - bit 0 enable, bits 6:4 payload words ``W`` a cell (1 to 7)
   * - 1
     - ``EGRESS_CONTROL``
     - RW
     - 0x70
     - bit 0 enable, bits 6:4 payload words ``W`` a cell (1 to 7)
   * - 2
     - ``RING_PAGES``
     - RW
     - 1
     - ``P``, 1 to 256. A write is staged and takes effect when the read point wraps for the second time after it, or at once while the channel is disabled or armed. Reads return the staged value.
   * - 3
     - ``INCREMENT_LOW``
     - RW
     - 0
     - NCO increment bits 31:0
   * - 4
     - ``INCREMENT_HIGH``
     - RW
     - 0
     - NCO increment bits 47:32; a write here loads the whole increment
   * - 5
     - ``CHANNEL_STATE``
     - RO
     - 0
     - bits 2:0 state (0 disabled, 1 armed, 2 window, 3 playing, 4 clearing), bits 31:16 read point sequence. Clearing the egress enable sends a channel in window or playing through clearing to disabled
   * - 6
     - ``PHASE_SAMPLE``
     - RO
     -
     - last completed phase sample ``e``, 16 bits signed
   * - 7, 8
     - ``CELLS_IN``, ``WORD_DROPS``
     - RO
     -
     - ingress counters
   * - 9 to 14
     - ``CELLS_PLAYED``, ``LATE``, ``EARLY``, ``DUPLICATE``, ``MISSING``, ``REARMS``
     - RO
     -
     - egress counters

The page table is at ``0x8000 + 256c + i`` for entry ``i`` of channel ``c``, 8 bits, RW. It is zero after configuration and kept through every reset.

Link ``l`` (0 to 9) has its registers at ``0x0400 + 32l``. Offsets 0 to 15 are in the link domain of the link's side, 16 to 31 in the core domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ``LINK_CONTROL``
     - RW
     - 1
     - bit 0 training enabled, bit 1 retrain (self clearing)
   * - 1
     - ``LINK_STATUS``
     - RO
     -
     - bits 2:0 training step, bit 4 up, bit 5 XOFF received, bit 6 XOFF sent
   * - 2, 3
     - ``LANE_ALIGN_0``, ``LANE_ALIGN_1``
     - RO
     -
     - bits 6:0 DELAYF tap, bits 11:8 bit slip, bits 14:12 gearbox phase
   * - 4
     - ``DESKEW``
     - RO
     -
     - bits 2:0 symbols of delay (0 to 3), bit 3 lane 1 delayed
   * - 5
     - ``ASYMMETRY``
     - RW
     - 0
     - board asymmetry in picoseconds, 16 bits signed
   * - 8 to 15
     - ``FRAMES_SENT``, ``FRAMES_RECEIVED``, ``CRC_ERRORS``, ``CODE_ERRORS``, ``SEQUENCE_DROPS``, ``FULL_DROPS``, ``REPLAYS``, ``RETRAINS``
     - RO
     -
     - counters; ``FRAMES_SENT`` and ``FRAMES_RECEIVED`` count cell frames only, and ``CRC_ERRORS`` also counts time messages that fail their CRC or are cut short. ``RETRAINS`` counts every restart of training while ``LINK_CONTROL`` bit 0 is set (a loss or a host retrain); a link that goes down while training is disabled is not counted
   * - 16
     - ``QUEUE_STATUS``
     - RO
     -
     - bits 6:0 cells in the ring, bits 14:8 cells in the RX FIFO
   * - 17
     - ``RESPRAYED``
     - RO
     -
     - counter of cells re-sprayed from this ring
   * - 18
     - ``RESPRAY_DROPS``
     - RO
     -
     - counter of cells dropped because the link came back before they were re-sprayed and no other enabled link was up

Arith domain
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0800
     - ``DPLL_GAINS``
     - RW
     - 0x0004_1914
     - bits 5:0 ``KP`` (20), bits 13:8 ``KI`` (25), bits 18:16 last stage ``S`` (4)
   * - 0x0801
     - ``RECENTRE_LIMIT``
     - RW
     - 100
     - phase error in ticks that sends a channel back to stage 0, 16 bits
   * - 0x0810 + c
     - ``DPLL_STATE``
     - RO
     -
     - bits 2:0 stage of channel ``c``, bits 31:8 integral ``z`` bits 47:24

Time registers
~~~~~~~~~~~~~~

The time unit's registers are in the core domain at 0x0A00 to 0x0AFF.

Card time steps once after every core reset, at the servo's first lock, and the cells of a channel that is already playing then fall due off by the step. The host must therefore enable channels only once ``SERVO_STATE`` reads locked, at start and again after a core reset. A channel enabled earlier plays off by the step until it re-arms.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0A00, 0x0A01
     - ``CARD_TIME_HIGH``, ``CARD_TIME_LOW``
     - RO
     -
     - card time in ns at the last snapshot, 64 bits
   * - 0x0A02
     - ``CARD_TIME_FRACTION``
     - RO
     -
     - bits 15:0 fraction of a ns at the last snapshot
   * - 0x0A03
     - ``SERVO_CONTROL``
     - RW
     - 1
     - bit 0 servo enabled, bit 4 measurement link forced, bits 11:8 forced link. A forced link is taken at the first servo update after the write at which it is up and has committed an exchange since it came up
   * - 0x0A04
     - ``SERVO_STATE``
     - RO
     -
     - bits 1:0 state (0 free, 1 locked, 2 holdover), bits 11:8 measurement link. After the servo is disabled it keeps its last state until the next servo update and reads free from then on
   * - 0x0A10 + l
     - ``LINK_OFFSET``
     - RO
     -
     - offset of link ``l`` to card time, 32 bits signed, 2^-16 ns
   * - 0x0A20
     - ``EVENT_COUNT``
     - RO
     -
     - events held in the log
   * - 0x0A21 to 0x0A23
     - ``EVENT_TIME_HIGH``, ``EVENT_TIME_LOW``, ``EVENT_CODE``
     - RO
     -
     - the oldest event; a read of ``EVENT_CODE`` removes it. ``EVENT_CODE`` holds the code in bits 31:24, the link or channel in bits 20:16 and the value in bits 15:0 (see the table below)

.. list-table:: Event codes
   :header-rows: 1

   * - Code (bits 31:24)
     - Event
     - Bits 20:16
     - Value (bits 15:0)
   * - 1
     - training step
     - link
     - the step reached (``LINK_STATUS`` bits 2:0)
   * - 2, 3
     - link up, link down
     - link
     - 0
   * - 4
     - servo state
     - measurement link
     - the new state (``SERVO_STATE`` bits 1:0)
   * - 5
     - change of measurement link
     - new link
     - the old link, with bit 8 set for a calibration of the right side
   * - 6
     - channel re-arm
     - channel
     - 0

Address decode
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addresses
     - Domain
   * - 0x0000 to 0x00FF
     - host
   * - 0x0100 to 0x03FF
     - core
   * - 0x0400 + 32l, offsets 0 to 15
     - link side of link ``l`` (links 0 to 4 left, 5 to 9 right)
   * - 0x0400 + 32l, offsets 16 to 31
     - core
   * - 0x0800 to 0x08FF
     - arith
   * - 0x0A00 to 0x0AFF
     - core
   * - 0x8000 to 0x9FFF
     - core (page table)

Any other address answers "no register".

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A host write of a bit of ``ALARM_STATUS`` and a new alarm of that bit in the same cycle
     - the bit stays set
   * - An event of a link-domain framer counter and a snapshot up to eight link cycles later
     - the event may appear only in the next snapshot; no event is lost or counted twice
   * - A host write of ``RING_PAGES`` and the wrap of the read point in the same cycle
     - the wrap in the cycle of the write does not count, and the new value takes effect at the second wrap after the write
   * - A host write of ``INCREMENT_HIGH`` and a DPLL update of the channel
     - the write loads ``B`` and the increment and clears the channel's integral and stage, and the update is discarded
   * - A read of ``LINK_OFFSET`` and a servo update
     - a read that arrives before the update's apply tick (128 ticks after the update tick) returns the old offsets, and a read that arrives on it or later returns the new ones; a read that arrives in the nine ticks after the apply tick is answered up to nine cycles late, while the offsets are written
   * - A counter read and an increment
     - reads return the snapshot, so they never meet
   * - A snapshot and an increment in the same cycle
     - the snapshot holds the value before the increment, which appears in the next snapshot
   * - A snapshot with clear and an increment in the same cycle
     - the counter restarts at the increment of that cycle, so no event is lost; the link PCS counters (``CODE_ERRORS``, ``RETRAINS``) add that increment one link cycle later, so a snapshot in that next cycle would show it only in the following snapshot, and two snapshots are never that close because each is a separate host access
   * - Two links delivering copies of one cell
     - the merge writes the copy it takes first in its round robin and drops the other as a duplicate; which copy is written is free
   * - A merge write and a playout read of one slot
     - never in the same cycle, as the merge pipeline rules of the specification ensure
   * - A re-spray and new cells for one ring
     - re-spray cells are sent first, and the spray writes one whole cell at a time into one ring
   * - A page-table write and live traffic
     - a write to an entry at or beyond the channel's ``P`` has no effect on traffic; the host must change entries inside a live ring only after shrinking ``P`` past them, because a write inside the ring moves cells that are already stored
   * - An access and a reset of the register's domain
     - every address in the domain's range, holes included, answers with status bit 1 and no effect while the domain or its register bridge is in reset; the bridge takes at most eight cycles of the slower clock after the release, and an access after that completes normally. A link reset alone holds only that link's register blocks, and an access to its link-side offsets then completes with status bit 1 as well
   * - An access while another is in progress
     - the SPI frame format allows one access at a time
