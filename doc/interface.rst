Tusk-EQ interface
=================

Tusk-EQ takes one 64-symbol training window of all four pairs from the receive front end, solves the
feedforward, decision-feedback and near-end crosstalk taps of each pair, and writes them to the filter bank.
Software starts each solve through an AHB-Lite register file on the fabric clock. This document gives what is
seen at the ports and registers, fully enough to verify the block from it. The arithmetic behind the tap
values is in the specification, and the reference model computes them bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Function
   * - ``clk_core``
     - Core clock, 140 MHz (7.14 ns). Capture stream, tap stream, engine and tap converter.
   * - ``clk_fabric``
     - Fabric clock, 50 MHz (20 ns), asynchronous to ``clk_core``. AHB-Lite slave only.
   * - ``rst_core_n``
     - Core reset, active low. Asserts asynchronously and is released inside the block two ``clk_core``
       edges after the port rises. Must be held low for at least 80 ns.
   * - ``ahb_hresetn``
     - AHB-Lite HRESETn, active low. The bridge releases it synchronously to ``clk_fabric``, so it resets the
       fabric registers directly. Must be held low for at least three ``clk_fabric`` periods.

In shift mode both clocks run at 25 MHz from their ports and ``scan_mode`` bypasses the core reset
synchronizer.

A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - Fabric domain
   * - ``rst_core_n`` alone
     - The solve in progress stops, the capture ring is emptied (all slots free, write slot 0), a tap word
       that was offered is withdrawn, and ``cap_ready`` and ``tap_valid`` are 0 until the reset ends. The
       core's first status word after the reset shows SEQ 0, REJECTED 0, FULL 0, WRITE_SLOT 0 and DONE 0.
     - CONFIG keeps its value. STATUS shows CORE_RESET while the core is in reset. A START that was pending
       is discarded and PENDING clears, so BUSY reads 0. A START write during the core reset gets an ERROR
       response. After the reset ends the core sends a new status word.
   * - ``ahb_hresetn`` alone
     - A solve in progress continues and its taps are written. A command whose request reached the core
       before the reset is executed with the values it was sent with, or not at all. It is never executed
       twice. After the fabric leaves reset the core sends its status again.
     - All registers return to their reset values. Until the first status word arrives (VALID = 0) STATUS
       shows BUSY, unless the core is in reset.

No port accepts a transfer while the logic behind it is in reset. The first AHB-Lite transfer after
``ahb_hresetn`` rises is served. The first capture transfer after ``rst_core_n`` rises is taken as soon as
``cap_ready`` is 1, which is the second ``clk_core`` cycle after the internal release at the latest.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``cap_valid``
     - in
     - 1
     - core
     - Capture word offered
   * - ``cap_ready``
     - out
     - 1
     - core
     - Capture word taken when both are 1. Registered.
   * - ``cap_sample``
     - in
     - 40
     - core
     - Received sample of pair p in bits 10p+9 to 10p, two's complement
   * - ``cap_symbol``
     - in
     - 12
     - core
     - Local transmit symbol of pair p in bits 3p+2 to 3p (near-end crosstalk source)
   * - ``cap_decision``
     - in
     - 12
     - core
     - Far-end training symbol of pair p in bits 3p+2 to 3p (desired response and decision feedback)
   * - ``tap_valid``
     - out
     - 1
     - core
     - Tap word offered. Registered.
   * - ``tap_ready``
     - in
     - 1
     - core
     - Tap word taken when both are 1
   * - ``tap_data``
     - out
     - 32
     - core
     - Two taps, the even tap in bits 15 to 0
   * - ``tap_addr``
     - out
     - 8
     - core
     - Tap word address within the pair (0 to 15, bits 7 to 4 are 0)
   * - ``tap_pair``
     - out
     - 2
     - core
     - Pair of the tap word
   * - ``ahb_*``
     - 
     - 
     - fabric
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``,
       ``ahb_hready`` in, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]`` out
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - Both 0 in functional mode, both 1 in shift mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - 
     - Scan chains 0 to 6 on ``clk_core``, chain 7 on ``clk_fabric``

A PAM5 code is a 3-bit two's complement number from -2 to 2. The codes -4, -3 and 3 are used as their
two's complement values.

Capture stream
--------------

A capture word moves when ``cap_valid`` and ``cap_ready`` are both 1 at a rising edge of ``clk_core``. The
block stores the words in a ring of four window slots of 64 symbols each. Words fill the current write slot
in order, symbol 0 first. After the 64th word the slot is full and writing moves to the next slot (3 wraps to
0). The window framing is therefore implicit: after a core reset the first word taken is symbol 0 of slot 0.

``cap_ready`` is 0 while the current write slot is full, which happens when four windows wait to be solved,
or when the slot that comes next has not yet been released. It may also drop for up to two cycles per engine
while the engines read the capture memory. ``cap_valid`` may rise or fall in any cycle, also before its word
is taken, which withdraws the word.

A slot is released when the engine has drained after the last sweep of its window, which is before its taps
are written.
Capture writes and engine reads of the capture memory can meet in one cycle. The engine read then goes
first and the capture word waits in the input buffer, so a word that has been taken is never lost and the
order of words is kept.

Tap stream
----------

When a window has been solved the block offers 64 tap words: pair 0 words 0 to 15, then pairs 1, 2 and 3.
A word moves when ``tap_valid`` and ``tap_ready`` are both 1. While ``tap_valid`` is 1 and ``tap_ready`` is
0, the word is held unchanged. ``tap_ready`` may be low for any time.

Each tap is a 16-bit two's complement number in Q3.13 (range -4 to 4 - 2^-13). Word i of a pair holds tap
2i in bits 15 to 0 and tap 2i+1 in bits 31 to 16. The taps of pair p are numbered as follows.

.. list-table::
   :header-rows: 1

   * - Taps
     - Family
     - Tap j multiplies
   * - 0 to 15
     - Feedforward
     - Received sample of pair p at symbol n - j
   * - 16 to 19
     - Decision feedback
     - Decision of pair p at symbol n - 4 - (j - 16)
   * - 20 to 23
     - Near-end crosstalk from pair (p + 1) mod 4
     - Transmit symbol of that pair at symbol n - (j - 20)
   * - 24 to 27
     - Near-end crosstalk from pair (p + 2) mod 4
     - Transmit symbol at n - (j - 24)
   * - 28 to 31
     - Near-end crosstalk from pair (p + 3) mod 4
     - Transmit symbol at n - (j - 28)

The taps estimate the decision of pair p at symbol n - 3 (the decision delay) from these inputs, with
samples scaled as sample / 512 and codes as code / 8, and the desired decision as code / 16.

The tap converter writes the whole window into the tap memory before the stream starts, so the stream never
waits for a product and the order above is fixed. With ``tap_ready`` held at 1 the stream moves four words in
every five cycles.

Registers
---------

The slave decodes ``ahb_haddr[11:0]``. It answers word accesses (``ahb_hsize`` = 2) at word-aligned
addresses, and from release 1.2 on also narrow reads: a byte read (``ahb_hsize`` = 0) at any address, or a
halfword read (``ahb_hsize`` = 1) with ``ahb_haddr[0]`` = 0. A narrow read is answered exactly like the word read
of the word that holds it, with the whole register on all four byte lanes of ``ahb_hrdata``, and the master
takes its own lanes. Release 1.1 answers narrow reads with ERROR. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1. IDLE and BUSY transfers get an OKAY response and do nothing.
``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]`` and the write data bits that no register
field holds are not used.

Word and narrow reads, and writes to STATUS, ID and unmapped addresses, get a zero-wait OKAY response. Word writes to CONFIG and
COMMAND take one wait state (``ahb_hreadyout`` low, ``ahb_hresp`` OKAY), because whether they are errors depends
on the write data, which arrives in the data phase. They then complete with OKAY or with the two-cycle ERROR
response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high). Every other access that is not a word
access at a word-aligned address or a narrow read (a sub-word or unaligned write, an unaligned halfword or
word read, a read wider than a word) gets the ERROR response at once, without the wait state, at any address. An access listed
as an error below has no effect, and the read data of a read that gets ERROR is not defined.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONFIG
     - read, write
     - 0x0000_0005
     - [2:0] K, forgetting factor 1 - 2^-K, 3 to 7. [9:8] SLOT, window slot to solve.
   * - 0x004
     - COMMAND
     - write, reads 0
     - 
     - [0] START
   * - 0x008
     - STATUS
     - read
     - 0x0000_0001
     - See below
   * - 0x00C
     - ID
     - read
     - 0x5445_5132
     - Block identifier. [7:0] is the revision of the block's function: 0x31 in release 1.1 (ID
       0x5445_5131), 0x32 from release 1.2 on. Both layouts of release 1.2's function (``tusk_eq`` of release
       1.2 and ``tusk_eq_compact`` of release 1.3) read 0x5445_5132, so the chip's own ID tells them apart.
       The STATUS mend kept 0x32, so ID does not tell the mended function from release 1.2's.
   * - others
     - 
     - read 0, writes ignored
     - 
     - 

Bits that hold no field read 0.

.. list-table:: STATUS fields
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - BUSY
     - PENDING, or the last status word shows the core solving a window or streaming its taps (until the
       last tap word is taken), or no status word has arrived yet and the core is not in reset
   * - 1
     - PENDING
     - A START has been accepted and no status word with its sequence number has arrived yet
   * - 2
     - CORE_RESET
     - The core is in reset
   * - 3
     - REJECTED
     - The last command reached the core while its slot was not full, and was not run
   * - 7:4
     - SEQ
     - Sequence number of the last command the core has seen
   * - 11:8
     - FULL
     - Slots that hold a complete window not yet released
   * - 13:12
     - WRITE_SLOT
     - Slot that the capture stream fills
   * - 15
     - VALID
     - A status word has arrived since the last reset of either domain
   * - 23:16
     - DONE
     - Windows whose last tap word has been taken since the core reset, modulo 256

While VALID is 0, SEQ, REJECTED, FULL, WRITE_SLOT and DONE hold the last word that arrived (0 after
``ahb_hresetn``).

Error responses:

- a CONFIG write whose K field is 0, 1 or 2 (the whole write is ignored),
- a COMMAND write with START = 1 while BUSY or CORE_RESET is 1,
- any write with ``ahb_hsize`` other than 2, or with ``ahb_haddr[1:0]`` other than 0,
- a read with ``ahb_hsize`` 3 to 7, a halfword read with ``ahb_haddr[0]`` = 1, or a word read with
  ``ahb_haddr[1:0]`` other than 0 (release 1.1: any read with ``ahb_hsize`` other than 2, or with
  ``ahb_haddr[1:0]`` other than 0).

A COMMAND write with START = 0 does nothing.

Starting a window
-----------------

A START write that gets OKAY sets PENDING and sends the command {sequence number, SLOT, K} to the core. The
sequence number is SEQ of the last status word plus one (modulo 16). Taking it from the core's own count, and
not from a fabric counter, keeps it distinct from the number the core reports after a reset of either domain
alone, so PENDING can only clear on the answer to this command. START needs BUSY = 0, and so VALID = 1. K and SLOT are taken
from CONFIG at the START write, so a later CONFIG write never changes a window in progress, and a reset of
one domain alone never leaves the core with a stale configuration. In the core the command is run if its
slot is full, and rejected otherwise (REJECTED = 1, nothing else changes). Either way a status word with the
command's sequence number returns and PENDING clears.

A STATUS read in the cycle after the START write returns BUSY = 1 because PENDING is set at the START write.
BUSY then stays 1 until a status word shows the core idle with that sequence number. The status word changes
only through its handshake, so a read returns a whole old word or a whole new word, never a mix. A change in
the core shows in STATUS within 20 ``clk_fabric`` cycles at the rated clocks.

The time of one window is counted in ``clk_core`` cycles from the cycle after the command reaches the core to
the acceptance of the last tap word with ``tap_ready`` held high. With the one engine that the block is built
with, the engine uses 65,536 of them. The drain, the tap conversion and the 64 tap writes take under 4,000
cycles, so a window takes at most 65,536 + 3,999 = 69,535 cycles (32,768 + 3,999 = 36,767 with ``ENGINES`` = 2).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Capture write and engine read of the capture memory in one cycle
     - Engine read first. The capture word waits in the two-entry input buffer, and ``cap_ready`` drops
       while the buffer is full. No word is lost or reordered.
   * - Engine reads of the capture memory
     - Only in cycles 0 and 1 of the 8-cycle update frame (with two engines, engine e in cycles 2e and 2e + 1),
       so they never meet each other.
   * - Coefficient writes
     - Never two in one cycle. Each stream writes once, at the end of its last symbol, at a fixed offset.
   * - Tap converter and tap stream on the tap memory
     - The conversion of a window ends before its stream starts. The next window's conversion uses the other
       bank.
   * - START while a command is crossing
     - BUSY is 1 (PENDING), so the write gets ERROR and nothing is sent. A START accepted after a rejected
       command's status word has returned waits in the fabric until the command channel is idle.
   * - CONFIG write while a command is crossing
     - CONFIG changes. The command in flight carries the values of its START.
   * - STATUS read while a status word is crossing
     - Returns the previous word or the new one, never a mix.
   * - START for the slot that the capture stream is filling
     - Rejected, because the slot is not full.
