Surviving mutants of the lane slice
===================================

The slice is tested where it stands, by the top's testbench, so sign-off's mutants check draws its
mutants in ``dut.g_slice[0].u_slice`` and judges them at the top's ports. After the map-line change
(``runs/throughput.rst``) the check caught 25 of the 30 mutants drawn over all modules, one short of
the bar of 26, and 20 of 20 in control logic. Each survivor was traced through the RTL to what it
changes at the ports and registers, and compared with the interface document.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - Survivor
     - Mutant
     - What it changes
     - Seen at the ports
   * - 1
     - Bit 41 of the word that bank 0 forwards from write-buffer slot 6 inverted
       (``ginan_map_bank.v:266``)
     - Tag bit 9 of the entry that an operation in D takes from slot 6, so that a host update
       forwarded from there is dropped
     - Never, because no operation in D finds a seventh kept slot (below)
   * - 16
     - Bank 0's ``init_done`` port register stuck at 1 (``ginan_port_register.v:14``,
       ``g_bank[0].u_init_port``)
     - ``bank_init_done[0]`` of the slice is 1 at all times
     - Never. The top takes the AND of all 16 banks' flags, and every bank clears its 256 entries in
       the same cycles after the same reset, with no operation admitted before its flag rises.
   * - 19
     - Bit 15 of the tracker's round-robin mask inverted (``ginan_lane_tracker.v:187``)
     - Tracker entry 15 is passed over unless it alone wants the bank, and is taken twice in a row
       when it wants two pages
     - Only as another order of a lane's commits and deferred-queue pushes, which the interface
       document leaves free. No fairness bound is specified that a test could hold it to.
   * - 22
     - Reset value of bank 1's write-shift flag set to 1 (``ginan_map_bank.v:350``)
     - The buffer shifts during reset and in the first cycle after it
     - Never. ``buffer_count`` is 0 in those cycles, and no slot beyond the count is matched or
       drained, so only slots that no read uses are moved.
   * - 28
     - The injection compare of bank 1 reads slot 3 where slot 1 is the tail
       (``ginan_map_bank.v:416``)
     - An armed entry that drains while two entries are kept is missed, and another entry can take
       the injected bit instead
     - Yes. The injected bit goes into a later write of the armed entry or of another entry, or the
       arm stays set, which ``CORRECTED`` and ``INJECT_CTRL.arm`` show

Survivor 1 needs an operation in D while the buffer keeps seven entries. The bank's ``pending`` count
holds every operation from R to the buffer. A host update reaches stage A five cycles after the bank's
``host_slot_ok`` allowed it (``hup_ready`` and the four registers to A), which needs a count of at most
4, and a lane request is taken only with a count of at most 3. Over the six cycles that bring an
operation into D with another in R, the count can therefore rise to at most 10, and the operations in
R, D, C and W take 4 of that, so at most 6 entries are kept. With R empty the cycle drains an entry
and the bound is again 6. Slots 6 to 9 are never matched from the top's ports. The proof that sign-off
tries works on the slice alone, where the host port is free, and so cannot use this bound. A scratch
copy of the bank that reports the most entries kept with an operation in D saw 6 in ``test=ecc`` with
the sweeps below, at most 2 in every other run, and never 7.

Tests added
-----------

Both sweeps run in ``test=ecc`` after the single-bit sweep, in every bank, on the 64 entries that the
sweep leaves valid. Each burst is a run of host updates to one bank that arrive on consecutive cycles.
From its first write, a burst of ten is the longest that reaches a bank with no gap and therefore no
drain. Before each burst an injection is armed on entry 0.

* Other banks. With the injection armed on entry 0 of one bank, entry 0 of each other bank (the same
  index) is updated once. ``INJECT_CTRL.arm`` must still be set afterwards.

* Forwarding sweep. Entry 0 is updated, then 0 to 8 other entries, then entry 0 again, followed by
  one more update that keeps the bank busy. The second update of entry 0 finds the first in W, in
  buffer slots 0 to 5, or, with 8 between and no trailing update, in the word being drained. The first
  write takes the injected bit and the second must overwrite it. The testbench checks that
  ``INJECT_CTRL.arm`` has cleared after the burst, and that ``CORRECTED`` does not move when entry 0
  is updated once more.
* Drain sweep. Entry 0 is placed at each of the ten places of a burst of ten, so that the buffer
  drains it at each depth. After the burst ``INJECT_CTRL.arm`` must have cleared, and the next update of
  entry 0 must add exactly one to ``CORRECTED``, which it can only do if entry 0 took the bit.

The interface document supports both: every operation on a bank sees all those accepted before it, a
host update of a valid entry with the same tag writes it, and an armed injection goes into the next
write of its entry, in its own bank, and then clears. The sweeps add 304 armed bursts, each followed
by a single update of entry 0, and ``test=ecc`` grows from 252,741 to about 330,000 cycles (8 to 9 s).
The check on the other banks was added last, for survivor 5 of the top's draw (below).

Three cases in ``tests/bench/test_bench_checks.sh`` break a copy of the RTL. Each was built and run
from a scratch copy outside the repository with the same change, the first two before the check on
the other banks was added:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Broken copy
     - First message of ``test=ecc``
   * - Bit 41 inverted in the word forwarded from slot 5
     - ``CORRECTED after entry 0 of bank 0 was updated twice with 7 writes between reads 00000401,
       expected 00000400``
   * - Injection compare of the tail read from slot 3 where slot 1 drains (survivor 28 in every bank)
     - ``CORRECTED after entry 0 of bank 0 was updated twice with 4 writes between reads 00000401,
       expected 00000400``
   * - Bank 14 takes an armed injection whatever its bank (survivor 5 of the top)
     - ``INJECT_CTRL.arm after writes of entry 0 in the banks other than 0 reads 00000000, expected
       00000001``

A first version of the forwarding sweep had no trailing update. Its second update of entry 0 was
always the last of the burst and met the drain of the first, so it never reached a buffer slot, and a
copy with slot 6 broken passed it. That led to the bound above. On that version the second broken copy
failed first in the drain sweep, with ``INJECT_CTRL.arm after a burst in bank 0 with entry 0 at place 8
reads 00000051, expected 00000000``. Once one count is wrong, every later ``CORRECTED`` check of the
run fails too, until the run stops at 20 errors.

Results
-------

Sign-off's checks were run at both levels with ``--only lock,design,bench,coverage,mutants``, two jobs
and an ``--out`` folder under ``build/signoff``, after the forwarding and drain sweeps were in place
and before the check on the other banks. The slice's check then passed at 26 of 30. Its run reported ``FAIL`` only because nothing failed any
longer under the pending row ``ginan_slice:mutants``, which is now removed. ``lock`` had nothing to
compare (no locked copy in this checkout), and ``design``, ``bench`` and ``coverage`` passed at both
levels.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Level
     - Before
     - After the two sweeps
     - Survivors after
   * - ``ginan_slice``
     - 25 of 30 (83.3%), fails; 20 of 20 in control logic
     - 26 of 30 (86.7%), passes; 20 of 20 in control logic, 1 more proved equivalent
     - 1, 16, 19 and 22 above; 28 is caught by ``test=ecc``
   * - ``ginan_gc``
     - 25 of 30 (83.3%), fails; 19 of 20 in control logic
     - 25 of 30 (83.3%), fails; 19 of 20 in control logic
     - 4, 5, 9, 15, 19 and 94 (control)
   * - ``ginan_gc``, with the check on the other banks
     - 
     - 26 of 30 (86.7%), passes; 19 of 20 in control logic
     - 4, 9, 15, 19 and 94 (control)

The top's "before" is a ``--only mutants`` run on an unchanged export of the repository's head, because
the earlier top result (26 of 30, ``runs/throughput.rst``) was drawn over the all-to-all crossbar,
which the line of stops has since replaced. The sweeps changed no outcome at the top, where the draw
holds none of the write-buffer mutants. Its survivor 5 lets bank 14 take an injection armed for any
bank, which the check on the other banks now catches. That last run was ``--only mutants`` with three
jobs, and the slice's check was not run again after it. The top's remaining survivors are a bit of a
crossbar response's lane number that ``target >= LANES`` does not read at eight lanes (4), the full
flag of lane 2's lookup queue (9), the completion router's empty flag on its PPA path (15), and two
stop arbiters' round-robin state (19 and 94), none examined further.

Open items
----------

Survivors 1, 16 and 22 cannot be seen at the top's ports and survivor 19 changes only an order that
the interface document leaves free. They stay listed in ``signoff/pending``. The sweeps hold entry 0 of
each bank and one seed, and do not mix lane requests into the bursts. The slice's ``bench``,
``coverage`` and ``mutants`` checks were not run again after the check on the other banks was added,
and neither were the top's ``bench`` and ``coverage``. The whole of ``tests/bench/test_bench_checks.sh``
was not run, only its three new cases from scratch copies.

Survivors of the top's draw
---------------------------

The top's mutants check (``--only mutants``, three jobs) caught 27 of the 30 mutants drawn over all
modules and 19 of 20 in control logic, and passes. It gave the same verdict for every mutant before
and after the respin bench and the LPA-run mode were added. Mutant 4 of the earlier draw is now proved
equivalent and replaced. Each remaining survivor changes only state that no output reads on any path
the design can reach, so no testbench check can catch it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - What it changes
     - Seen at the ports
   * - 9
     - bit 2 of slice 2's lookup-queue count stuck at 0 in its full flag (``ginan_fifo.v:29``)
     - the full flag never rises
     - never, because the scan starts a read only while the count plus the reads in its two stages is
       below four (``pipe_room``), so no push reaches a full queue
   * - 15
     - ``queue_empty`` stuck at 0 in the load of the completion's slot and PPA
       (``ginan_completion_router.v:102``)
     - the registers also load the head of an empty queue
     - never, because they load with ``lane_cmp_valid``, which is low then, and the lane tracker reads
       them only with that valid
   * - 19
     - bit 4 of the repeat count inverted where a grant restarts it, at the west trunk output of column
       3's response stop (``ginan_weighted_round_robin.v:49``)
     - the count restarts at 16 where it should restart at 0
     - never, because only the column's four banks request that output, each with weight 1, so no
       grant is held at either count

A fairness check at the lanes' responses would not catch survivor 19, because the mutant changes no
grant. The check's proof did not settle any of the three on the top within its time.

Survivor 94, the one survivor in control logic (``ginan_round_robin.v:29``, ``|request`` stuck at 1
in the rotation of request stop 3's output 6), was examined by reading the RTL after R74; no proof or
simulation was run for it. The rotation then loads its last grant whenever the output is ready, also
in a cycle in which no candidate requests, where the grant is zero. A zero pointer masks no
requester, exactly as the pointer's reset value (the last candidate) does, so after a cycle with no
request the mutant starts the next round at candidate 0, where the original goes on after its last
grant. While any candidate requests, the two load the same grant, and the weighted hold reads its own
register (``current``), which the mutant does not touch. A candidate that waits therefore sees the
same rotation from a start that the original also reaches (after reset, or after a grant to the last
candidate), and waits for no more grants than it would there. What changes is which of several
candidates that start requesting together after an idle cycle goes first: the order of requests at
one output of one stop, which the interface document leaves free. It stays listed in
``signoff/pending``.

The respin's draw (R74, whole sign-off, ``runs/release.rst``) left survivors 4, 9, 16, 20 and 94 and
passes. Its survivor 4 is ``ginan_crossbar.v:440``, bit 0 of bank response 9's lane number stuck at
0 in ``target >= LANES``: with four bits and ``LANES`` = 8, the comparison is bit 3 alone, so bit 0
never changes it. The base's run proved the same mutant equivalent; the respin's run did not try its
survivors for equivalence, since its note says the design is too large, and the patches change
neither ``ginan_crossbar.v`` nor the lane number that it compares.

With 16 reverse-map beats a lane
--------------------------------

At 107ba03 the top's draw caught 25 of 30 over all modules and 18 of 20 in control logic
(``--only mutants``, six jobs, 1,181 s), which fails the bar of 85%. CI's run of the same commit gave
the same survivors. Survivors 9, 15 and 19 are those of the table above, and survivor 95 is the
rotation of request stop 3's output 6 (94 above). Survivor 5 is bit 0 of bank response 9's lane
number in ``target >= LANES``, which the respin's draw left before. No proof ran on any survivor,
since the check's note says the design is too large.

Survivor 16 is new. It sets the reset value of ``out_valid`` in the fill engine's read-data skid
buffer (``ginan_skid_buffer.v:40``) to 1, so that the engine takes one beat after a reset that the
DRAM never sent, made of whatever the read channel carried. The testbench's DRAM model then held the
payload of its last beat while idle and through each reset, and no run failed. The model now drives
a random payload whenever ``axi_rvalid`` is low, since the payload means nothing then (AMBA AXI
protocol specification, A3.2.1), and through each reset and the eight cycles after it a beat of ID 14
(bitmap) or 15 (block list), in turn. Built from the check's own mutated design with the new model,
mutant 16 fails ``test=workload`` (0 of 4 victims done after 280,000 cycles) and ``test=race`` (its
watchdog at cycle 150,001), and passes ``test=reset_sweep``. The real RTL passes all ten runs
(``--only design,bench``, 522 s), where the random payload moves the seed-1 figures by under 1%.

The whole of ``tests/bench/test_bench_checks.sh`` ran on 9743b4a's RTL, with its tracker case
rewritten for the 20-entry tracker (entries 15 to 19 taken away; the old edit looked for
``busy + 16'd1`` and no longer applied). Nine cases fail as expected, the tracker case with "lane 0
holds 15 commands, expected all 16 tracker slots". ``forward_any_index`` fails ``test=race`` with five
errors, the first "lane 0 holds 14 commands, expected all 16 tracker slots", but the collision sweep
ran through its cases without the message that the case names, so the case and the script fail. It
stays listed in ``signoff/pending``.

Survivor 90, in control logic, inverts bit 0 of the reset constant of ``page_state1`` in slice 2's
lane tracker (``ginan_lane_tracker.v:299``), so that the page state leaves reset as ``PAGE_COPY``
(1) instead of ``PAGE_DONE`` (0). Read in the RTL, it changes no output: reset also clears ``busy``,
the completion and busy-release terms read the state only of a busy entry, the result term needs
``PAGE_SENT``, the wants decode ``PAGE_COPY`` as they decode ``PAGE_DONE`` (no compare-and-swap,
defer or cancel, so no grant), and an allocation writes both page states. That reading is not a
proof. ``tests/mutants/tracker_reset_miter.sh`` builds a miter of the tracker RTL against a copy
with this reset value in every entry (all registers from zero, the reset free in every cycle) and
runs ABC's ``dprove``. On 9743b4a's RTL it ended undecided after 354 s, and a first trial of
``pdr`` on the miter that ``dprove`` left over was undecided after 1,500 s. The script's bad case,
``PAGE_CAS`` at reset, differs at frame 5, so the miter does see a reset value that matters. The
script exits 1 while the mutant case stays undecided, and is not part of CI.

The whole sign-off R96 (``runs/release.rst``) ran the top's draw with the new model and caught 26 of
30 over all modules and 18 of 20 in control logic, which passes. Its survivors are 5, 9, 15 and 19,
and 90 and 95 in control logic, each listed in ``signoff/pending``. The whole sign-off R99 on R97, with the
testbench of ``9743b4a``, gave the same count and the same survivors.

The slice's survivor 93 in control logic (R86), ``entry_slot[u] == query_slot`` stuck at 0 in the
lane tracker's ``in_use``, breaks one unrolled term only, that of tracker entry 17. A block is then
released while entry 17 alone still holds a command of it. The testbench now fails a run when
firmware pops a victim-done entry while a copy command with its source page in that superblock has
had no completion taken, because the interface document retires a copied page only when its commit
resolves. To reach entry 17, the race run puts its held copies in the last window of each lane's
last block, 36 pages a lane, so that lane 0's last command arrives while the 16 released ones
commit and takes an entry beyond the 16 tags. Its completion is then held for 2,000 cycles. In a
scratch copy with that one term stuck, ``test=race`` fails with "victim 1002 reported done at cycle
28903 while 2 of its copied pages await completion". The slice's mutants check with this testbench,
before the idle read payload was added (``--only mutants``, four jobs, 1,146 s), caught 26 of 30 over
all modules and 20 of 20 in control logic. The hold covers lane 0 only, where the draw puts its
mutants, so the same fault in another slice's tracker would not be caught. The race run grows from
29,539 to 31,581 cycles at seed 1.

Reserves ahead of the lookup pass
---------------------------------

The slice's whole sign-off R106 on the mended lane caught 26 of 30 over all modules, with survivors 1,
16, 19 and 22 as before, and 19 of 20 in control logic. Its survivor 110 holds ``!defer_waiting`` at 1
in the lane fill's registered ``drain_room``
(``rtl/ginan_lane_fill.v:201``). The same cycle's ``defer_waiting`` also loads the hold count, and
``drain_room`` reads the count as zero, so the mutant lets the drain go on for one cycle longer when
the lookup pass starts to wait on the deferred queue. Read in the RTL, not proved: that cycle can send
at most one more reserve, which changes which pages meet a conflict but not what the ports allow. No
test was written for it, because the interface leaves the order and timing of reserves free. It
stands in ``signoff/pending``.

The top's draw on the mended lane, ``signoff run signoff/ginan_gc.toml -j 4 --only
lock,design,bench,coverage,mutants`` at ``8a89dc8`` (2,382 s for mutants), caught 26 of 30 over all
modules, with survivors 5, 9, 15 and 19 as in R99, and 17 of 20 in control logic, which passes. Its
control survivors are 90 and 95, as in R99, and 94, ``rtl/ginan_map_bank.v:490``, the value after
``init_done <= 1'b1;`` inverted in slice 5's bank 0. Survivor 94 has not been examined, and it
stands in ``signoff/pending``.
