Ginan-GC interface
==================

Ginan-GC relocates the valid pages of victim superblocks. Firmware loads candidate superblocks into
the engine over APB and sets it running. The engine picks the best victim, reads its block list,
bitmaps and reverse maps from DRAM over its AXI4 read port, checks every valid page against a cached
copy of the logical-to-physical map, sends copy commands to the flash back end, and commits each
finished copy into the cached map by compare-and-swap. Host updates of the map arrive on their own
stream and always win over a copy of the same logical page. This document gives everything that you
can see at the ports and registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk``
     - Core clock, 0.833 ns (1.2 GHz). Every port except APB is sampled and driven on its rising edge.
   * - ``rst_n``
     - Core reset, active low. Shared with the link partners on ``clk`` (see the integration notes).
   * - ``pclk``
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - APB reset, active low.

Each reset is synchronized inside the engine in its own domain. The minimum reset lengths are given
in `Resets`_. ``pclk`` can stop between APB transfers while the core works. It must run while either
reset is asserted, because the minimum lengths are counted in its periods.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``hup_valid``, ``hup_ready``
     - in, out
     - 1
     - Host map update handshake.
   * - ``hup_data``
     - in
     - 64
     - ``{lpa[31:0], ppa[31:0]}``: the new physical page of a logical page.
   * - ``cpy_valid``
     - out
     - 1
     - A copy command is on ``cpy_data`` for exactly this cycle. There is no ready: each command
       uses one credit.
   * - ``cpy_data``
     - out
     - 96
     - Copy command, see `Copy commands`_.
   * - ``cpy_credit``
     - in
     - 1
     - One credit for each cycle in which it is high while ``cpy_link_up`` is high.
   * - ``cpy_link_up``
     - out
     - 1
     - High once the engine counts credits after a reset.
   * - ``cmp_valid``, ``cmp_ready``
     - in, out
     - 1
     - Completion handshake.
   * - ``cmp_data``
     - in
     - 40
     - ``{tag[7:0], first_destination_ppa[31:0]}``.
   * - ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI4 read master, see `AXI4 reads`_. ``axi_arid`` 4, ``axi_araddr`` 40, ``axi_arlen`` 8,
       ``axi_rid`` 4, ``axi_rdata`` 256, ``axi_rresp`` 2 bits.
   * - ``apb_*``
     - 
     - 
     - APB slave on ``pclk``: ``apb_paddr`` 12, ``apb_pwdata`` and ``apb_prdata`` 32 bits, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``.
   * - ``wbus_in``
     - in
     - 576
     - Write-data bus of the neighbouring block, entering at the west edge.
   * - ``wbus_out``
     - out
     - 576
     - ``wbus_in`` delayed by exactly two ``clk`` cycles, at the east edge. No reset, no enable.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 32, 32
     - Scan shift. Hold ``scan_en`` low in functional mode. ``scan_out`` is driven by the stitched
       chains in the layout and reads 0 in the RTL.

Every output is driven from a flop. ``hup_ready``, ``cmp_ready`` and ``axi_rready`` never depend on an
input in the same cycle.

Data formats
------------

A logical page address (LPA) and a physical page address (PPA) are 32 bits. A PPA is
``{block[21:0], page[9:0]}``. A superblock is 64 blocks of 1,024 pages, and block ``b`` (0 to 63) of a
victim is handled by lane ``b mod LANES``.

Copy commands
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:88]
     - Tag: lane number [95:92] and the lane's copy tag [91:88]
   * - [87]
     - 1 when the command carries two pages
   * - [86:55]
     - First source PPA
   * - [54:23]
     - Second source PPA, zero for a one-page command
   * - [22:0]
     - Zero

Both pages of a command belong to one victim block. The back end copies them to two consecutive
destination pages and returns one completion with the tag and the first destination. A tag is
reused only after its completion, so at most one command with a given tag is outstanding, and a
lane has at most 16 commands outstanding.

DRAM tables
~~~~~~~~~~~

All addresses are byte addresses. The four table bases are 40 bits. ``BLOCKLIST_BASE`` must be
256-byte aligned and ``BITMAP_BASE`` 128-byte aligned, so that no burst crosses a 4 KB boundary.
``REVMAP_BASE`` and ``MAPTABLE_BASE`` must be 32-byte aligned. A beat is 32 bytes, and word ``j`` of a
beat is ``rdata[32j+31:32j]``.

.. list-table::
   :header-rows: 1

   * - Table
     - Address of an item
     - Contents
   * - Block list
     - ``BLOCKLIST_BASE + superblock * 256``
     - 64 words, word ``b`` is the block number of block ``b`` (low 22 bits used). Read as one 8-beat burst.
   * - Bitmap
     - ``BITMAP_BASE + block * 128``
     - 1,024 bits, ``rdata[i]`` of beat ``w`` is 1 when page ``256w + i`` is valid. Read as one 4-beat burst.
   * - Reverse map
     - ``REVMAP_BASE + block * 4096``
     - The LPA stored in each page, word ``j`` of beat ``k`` for page ``8k + j``. Read one beat at a time.
   * - Map table
     - ``MAPTABLE_BASE + lpa * 4``
     - The PPA of each LPA. One beat (a map line) holds the 8 LPAs with equal ``lpa[31:3]``. Read one beat at a time.

AXI4 reads
~~~~~~~~~~

Every read is an INCR burst of 32-byte beats with ``axi_arlen`` = beats - 1. ``arsize`` and
``arburst`` are not ports and must be tied by the interconnect to 32 bytes and INCR. The engine
takes beats of one ID in order and beats of different IDs in any interleaving.

.. list-table::
   :header-rows: 1

   * - ``axi_arid``
     - Read
     - Length
   * - 0 to LANES-1
     - Reverse-map beat for that lane
     - 1 beat
   * - 10 to 13
     - Map line
     - 1 beat
   * - 14
     - Bitmap of one block
     - 4 beats
   * - 15
     - Block list of one superblock
     - 8 beats

A response other than OKAY on ``axi_rresp`` sets sticky status bit 8, and the beat is used as returned.
``axi_rready`` is low while the engine is in reset and may be low at other times. The engine keeps at
most 16 reverse-map beats in flight for each lane, and at most 16 map lines in flight on each of
the four map-line IDs. A map line counts against the limit of its ID from before its read is on
``axi_ar*`` until its beat is taken. Which of IDs 10 to 13 a map-line read uses is free, and map
lines on different IDs can return in another order than they were read.

Operation
---------

Victim selection
~~~~~~~~~~~~~~~~

Firmware inserts a candidate by writing its low half to ``HEAP_LO`` and then its high half to
``HEAP_HI``. A candidate is a 64-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - Superblock number
   * - [25:10]
     - Age
   * - [42:26]
     - Valid pages
   * - [59:43]
     - Invalid pages
   * - [63:60]
     - Zero

The heap holds up to 1,024 candidates. Candidate ``a`` ranks above ``b`` when
``age_a * invalid_a * valid_b > age_b * invalid_b * valid_a``, and ties go to the lower superblock
number. A candidate with zero valid pages and a zero age or zero invalid pages ties with every other
candidate, which leaves the heap without an order, so it must not be inserted. A superblock that is
already in the heap or in flight must not be inserted either. While ``CTRL.run`` is 1 and the heap is
not empty, the engine removes the best candidate whenever fewer than two victims are in flight. An
insert into a full heap is refused: the write of ``HEAP_HI`` ends with ``apb_pslverr`` and sets
sticky status bit 7.

The write of ``HEAP_HI`` inserts the last value written to ``HEAP_LO``. A reset does not clear that
value, so write ``HEAP_LO`` before every ``HEAP_HI``.

Relocation
~~~~~~~~~~

The engine reads the table bases for as long as a victim is in flight. Write them only while no
victim is in flight (``STATUS`` bit 1 clear) and none can start (``CTRL.run`` clear or the heap empty).

For each victim the engine reads the block list, then the bitmap of each block. Each lane works
through its blocks one 256-page window at a time. It reads the window's reverse map, reserves a map
cache entry for the LPA of every valid page, reads each distinct map line that those LPAs need, and
fills the reserved entries from it. It then looks up each valid page:

* A lookup that misses defers the page to firmware (deferred queue, kind 0).
* A hit whose PPA differs from the victim page is stale. The page is dropped.
* A hit whose PPA is the victim page is copied. Two such pages of one block share a command.
  Which pages are paired, and the order of commands, are free.

A lane reads the next window's reverse map and map lines while it looks up the current window. It
reserves entries for the next window at most eight reverse-map beats (64 pages) ahead of its
lookups, and sends no reserve until 1,024 cycles after its lookups last waited for room in the
deferred queue. An entry reserved for one LPA can be taken by a reserve of another LPA with the same
entry, and the first page is then deferred, so fewer reserves held ahead mean fewer such pages.

When a completion arrives, the lane commits each page of the command. The first page's new PPA is the
completion's destination and the second page's is destination + 1. A commit swaps the map entry to the
destination if the entry still holds the victim page. If a host update changed the entry, the commit
is cancelled and the destination is reported to firmware as a dead copy (kind 1). If the entry is no
longer cached, the page is deferred (kind 0).

A page is retired when it is found invalid in the bitmap, dropped as stale, deferred, or when its
commit resolves. When every page of every block of a victim is retired, the victim is done: the
``VICTIMS_DONE`` counter increments and a kind 2 entry with the superblock number is pushed to the
deferred queue.

Map cache
~~~~~~~~~

The map cache has ``2 * LANES`` banks of 256 entries. The entry of an LPA is in bank
``(lpa[7:0] ^ lpa[15:8]) mod (2 * LANES)``, at index ``lpa[7:0]``, with tag ``lpa[31:8]``. An entry
holds a PPA, the tag and a valid bit, protected by a 7-bit SEC-DED code. A reserved entry has its tag
and valid clear.

Every operation on one bank takes effect in the order in which the bank accepts it, and each sees the
results of all operations accepted before it. The rules:

.. list-table::
   :header-rows: 1

   * - Operation
     - Same tag, valid
     - Same tag, reserved
     - Other tag or invalid
   * - Lookup
     - Hit, returns the PPA
     - Retried until the fill lands
     - Miss, page deferred
   * - Commit
     - Swap if the PPA is the victim page, else cancel
     - Defer
     - Defer
   * - Host update
     - Write the new PPA
     - Write the new PPA, valid
     - Dropped (the DRAM table already has it)
   * - Reserve
     - Kept
     - Kept
     - Tag written, valid clear
   * - Fill word
     - Dropped (a host update was newer)
     - Written valid, if it comes from the read that the reservation is waiting for
     - Dropped

A reservation records which map-line read will fill it. A fill word from an older read of the same
line is dropped, so a late beat can never make an entry valid with a mapping older than a host update
that was dropped while the entry was absent.

Requests that meet on one entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host update, then a commit of the same LPA, in consecutive cycles at the bank
     - The commit sees the host update's PPA and is cancelled. The destination is reported (kind 1).
   * - Commit, then a host update of the same LPA, in consecutive cycles at the bank
     - The commit swaps, then the host update overwrites the entry with its PPA. No report.
   * - Host update and commit at the ports
     - The bank order decides as above. A host update accepted on ``hup_*`` reaches its bank within
       6 cycles, so a host update accepted at least 6 cycles before the completion that starts the
       commit always cancels it. Closer than that, either outcome is allowed.
   * - Reserve or fill against a host update
     - Follows the table. A host update to a reserved entry makes it valid, and the later fill word
       is dropped.
   * - Lookup of a reserved entry
     - The lookup waits and is retried. It never returns a reserved entry's contents.
   * - Two commits to one entry
     - The first in bank order swaps. The second finds a PPA that is not its victim page and is
       cancelled.
   * - Corrected read (one bit in error)
     - The operation proceeds on the corrected entry, which is written back corrected. ``CORRECTED``
       increments.
   * - Uncorrectable read (two bits in error)
     - The entry is treated as invalid and written back invalid. A lookup misses, a commit defers.
       ``UNCORRECTABLE`` increments and sticky status bit 6 is set.

Copy credits
~~~~~~~~~~~~

Credits are zero after a core reset. ``cpy_link_up`` rises once the map cache is cleared, and from
then on each cycle with ``cpy_credit`` high adds one credit (up to 255). Each command uses one. The
engine issues a command only when it holds at least one credit, so it can use the last credit. A
command that waits for a credit is on ``cpy_valid`` in the third cycle after the one in which
``cpy_credit`` brings that credit (``cpy_credit`` high in cycle ``c``, ``cpy_valid`` high in cycle
``c + 3``).

Completions
~~~~~~~~~~~

``cmp_ready`` rises once the map cache is cleared after a reset. From then on it is low for exactly one
cycle after every three completions taken in consecutive cycles, and high at all other times, so the
link takes at most three completions in four cycles. A completion whose lane number is ``LANES`` or
more is dropped. A completion for a tag that is not outstanding is a protocol error of the back end,
and its effect is not defined.

Deferred queue
~~~~~~~~~~~~~~

The deferred queue holds 16 entries of ``{kind, lpa, ppa}``. Kind 0 is a deferred page (``ppa`` is the
victim page), kind 1 a cancelled copy (``ppa`` is the destination that holds the dead copy), kind 2 a
finished victim (``lpa`` is the superblock number and ``ppa`` is 0). Firmware reads ``DEFQ_STATUS``,
``DEFQ_LPA`` and then ``DEFQ_PPA``, which pops the entry. While the queue is full, a lane that needs
to push waits, so nothing is lost, but relocation slows down. Finished-victim entries wait in a
two-entry buffer and go ahead of lane entries. A third victim that finishes while two such entries
wait is still counted in ``VICTIMS_DONE`` but gets no queue entry, which needs the queue to stay full
for a whole victim. An empty queue reads 0 in ``DEFQ_STATUS``, ``DEFQ_LPA`` and ``DEFQ_PPA``.

Host updates
~~~~~~~~~~~~

A host update is taken whenever ``hup_valid`` and ``hup_ready`` are both high. It changes the cached
entry only where the table above says so. Every host update that is taken enters its bank four cycles
after its handshake and goes ahead of every other operation there, so nothing delays it.

``hup_ready`` falls only when the write buffer of some bank could otherwise overflow. Lane and fill
operations can hold four of a bank's ten write-buffer slots, and a single host update to such a bank
makes ``hup_ready`` fall for a cycle or two. Several host updates to one bank within a few cycles keep
it low for longer. ``hup_ready`` is high again at most 13 cycles after the last host update is taken.

Registers
---------

Registers are 32 bits wide at word addresses. Bits that a register does not list read 0, and writes
to them are ignored. An access to an address not listed, a write to a read-only register, a read of a
write-only register (``HEAP_LO``, ``HEAP_HI``) or a write of the low word of ``BLOCKLIST_BASE`` or
``BITMAP_BASE`` that breaks its alignment (see `DRAM tables`_) completes with ``apb_pslverr`` and has
no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - [7:0] LANES, [15:8] number of banks, [31:16] 0x6c01
   * - 0x004
     - ``CTRL``
     - RW
     - [0] run: take victims from the heap
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - [0] map cache cleared after reset, [1] a victim is in flight, [2] heap empty, [3] heap full,
       [4] deferred queue not empty, [5] reserved (reads 0), [6] uncorrectable map read seen (W1C),
       [7] heap insert refused (W1C), [8] AXI error response seen (W1C)
   * - 0x010
     - ``HEAP_LO``
     - WO
     - Candidate bits [31:0]
   * - 0x014
     - ``HEAP_HI``
     - WO
     - Candidate bits [63:32]. The write inserts the candidate.
   * - 0x018
     - ``HEAP_COUNT``
     - RO
     - Candidates in the heap
   * - 0x020, 0x024
     - ``BLOCKLIST_BASE``
     - RW
     - Address bits [31:0], [39:32]
   * - 0x028, 0x02C
     - ``BITMAP_BASE``
     - RW
     - As above
   * - 0x030, 0x034
     - ``REVMAP_BASE``
     - RW
     - As above
   * - 0x038, 0x03C
     - ``MAPTABLE_BASE``
     - RW
     - As above
   * - 0x040
     - ``CREDITS``
     - RO
     - Copy credits held
   * - 0x050
     - ``RETIRED``
     - RO
     - Pages retired
   * - 0x054
     - ``SWAPPED``
     - RO
     - Commits that swapped
   * - 0x058
     - ``CANCELLED``
     - RO
     - Commits cancelled by a host update
   * - 0x05C
     - ``DEFERRED``
     - RO
     - Pages deferred
   * - 0x060
     - ``CORRECTED``
     - RO
     - Corrected map reads
   * - 0x064
     - ``UNCORRECTABLE``
     - RO
     - Uncorrectable map reads
   * - 0x068
     - ``VICTIMS_DONE``
     - RO
     - Victims finished
   * - 0x070
     - ``DEFQ_STATUS``
     - RO
     - [4:0] entries, [9:8] kind of the head
   * - 0x074
     - ``DEFQ_LPA``
     - RO
     - LPA of the head (superblock number for kind 2)
   * - 0x078
     - ``DEFQ_PPA``
     - RO
     - PPA of the head. The read pops the head. An empty queue reads 0.
   * - 0x080
     - ``INJECT_ADDR``
     - RW
     - [7:0] index, [12:8] bank
   * - 0x084
     - ``INJECT_CTRL``
     - RW
     - [0] arm, [6:1] bit A, [12:7] bit B, [13] flip bit B as well

Counters are 32 bits and wrap. They lag the event by up to 4 cycles. An address that is not
word-aligned counts as unmapped.

Error injection
~~~~~~~~~~~~~~~

To test the SEC-DED path, write ``INJECT_ADDR`` and then ``INJECT_CTRL`` with bit 0 set. The next write
of any kind into that bank entry stores the codeword with bit A (and bit B if bit 13 is set) inverted,
and bit 0 clears. If bit B equals bit A, that bit is inverted once. A bank number of ``2 * LANES`` or
more names no entry, so nothing is injected and bit 0 stays set. A write of ``INJECT_ADDR`` while an
injection is armed moves it, and the injection goes into the next write of the entry that
``INJECT_ADDR`` then names. In the stored 64-bit word, bits [31:0] are the PPA, [55:32] the tag, [56]
the valid bit and [63:57] the check bits. The first write to an entry during relocation is normally
its reservation, so an injected single-bit error is corrected when the fill reads the entry, and an
injected double-bit error makes the entry invalid and its page deferred.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``pclk`` periods and 8 ``clk`` cycles (47 ns)
     - Clears the core. Registers other than ``HEAP_LO`` return to their reset values (all zero), the
       heap and the deferred queue are emptied, and credits are zero. Afterwards every map cache entry
       is written invalid before ``hup_ready``, ``cmp_ready`` and ``cpy_link_up`` rise. They are first
       sampled high at the 263rd rising edge of ``clk`` after ``rst_n`` rises.
   * - ``presetn`` alone
     - 4 ``pclk`` periods (40 ns)
     - Clears the APB bridge. A transfer that the reset cuts off is executed at most once.
   * - Both
     - Each its own minimum, ``rst_n`` rising last
     - As both of the above. Power-up is this case.

The minimum for ``rst_n`` lets the bridge see the synchronized core-reset flag before the core leaves
reset, so that no transfer started just before the reset is half executed. The minimum for
``presetn`` puts the bridge into reset before the APB master leaves its own. At power-up it also
lets the bridge's reset flag make the round trip through the core and back before the bridge leaves
reset, so that no synchronizer still holds its power-up value when the bridge next reads it. The
four-state reset check fails with both resets one ``pclk`` period shorter.

While the core is in reset, ``hup_ready``, ``cmp_ready``, ``axi_rready``, ``axi_arvalid``,
``cpy_valid`` and ``cpy_link_up`` are low. An APB access that starts while the bridge sees the core in
reset, or that the core has not yet executed when it enters reset, completes with ``apb_pslverr`` and
has no effect. An access that the core executed before its reset acts as an access made just before
the reset, and it can complete with or without ``apb_pslverr``. A read that completes without an error
returns the value from before the reset.
The bridge sees the reset flag through a synchronizer, so accesses for up to 3 ``pclk`` periods plus
2 ``clk`` cycles after ``rst_n`` rises also end with ``apb_pslverr``. After ``presetn`` rises alone,
the first access can wait up to about 9 ``pclk`` periods with ``apb_pready`` low while the bridge and
the core agree that no transfer is open. An APB transfer is never executed twice and never reported
as done without being executed. ``wbus_out`` keeps following ``wbus_in`` through every reset.

Metal-only respin
-----------------

The metal-only respin changes two things and leaves every other port, register and rule of this
document as it is.

Copy credit reserve
~~~~~~~~~~~~~~~~~~~

The engine keeps two credits for the back end's host writes. It issues a command only when it holds at
least three credits, so at least two remain after every command, and it stops with two credits held
where the base design issues to the last credit. ``CREDITS`` reads 2 while the engine waits for a
credit. Each credit that arrives above the reserve lets one command go. As in the base design, a
command that waits for a credit is on ``cpy_valid`` in the third cycle after the one in which
``cpy_credit`` brings that credit (cycle ``c + 3`` for a credit in cycle ``c``).

Corrected-read status bit
~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 5 of ``STATUS``, reserved in the base design, is the sticky flag of corrected map reads. It is set
by a read that corrects a single-bit error in any of the ``2 * LANES`` map banks, which is every read
that ``CORRECTED`` counts, and it is set no later than that count increments. An uncorrectable read
never sets it and sets bit 6 only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access or event
     - Effect on ``STATUS`` bit 5
   * - Read
     - Returns 1 if a corrected read was seen since the bit was last cleared, else 0. The read does
       not clear it.
   * - Write with bit 5 set
     - Clears the bit.
   * - Write with bit 5 clear
     - No effect on the bit.
   * - Corrected read in the same cycle as a write that clears the bit
     - The bit stays set, so that no corrected read is lost. Bits 6 to 8 follow the same rule.
   * - Core reset
     - Clears the bit.

You can test the bit with the error injection registers: a single-bit injection into an entry that is
then read sets it, and a double-bit injection does not.
