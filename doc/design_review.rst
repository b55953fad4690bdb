Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
no part in it and who saw only the specification and the plan. They worked
concrete cases through it and reported only faults they could show. Every
fault below is fixed in the design plan and the interface document, and each
one names the bench run or layout check that covers it. Bench runs are given
by their plusargs, layout checks by their script in ``checks/``, and results
by the run record in ``runs/``. The bench compares every output with the
reference model in every cycle, and every macro read and write at its edge,
so a run covers a case when its stimulus meets that case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An ID covered a whole block, but 64 bits of metadata describe one
       branch. A block with a not-taken branch at slot 1 and a taken one at
       slot 5 trained slot 1 from slot 5's provider, or not at all.
     - high
     - A prediction describes exactly one branch, the first known one at or
       after the fetch offset. After a not-taken prediction fetch continues at
       the next slot.
     - ``+test=multi_branch``
   * - DR-2
     - IDs were freed only by branch commits. 64 blocks of straight-line code
       used every ID, ``fetch_ready`` fell and fetch hung.
     - high
     - Retire sends a beat for every retired ID (``commit_branch`` low when
       nothing is written), and a beat frees its ID and every older one.
     - ``+test=straight``
   * - DR-3
     - IDs were taken at n+4. With 63 in use, the lookups already in the
       pipeline behind the 64th had no ID left and either lost their
       prediction or overwrote a live checkpoint.
     - high
     - IDs are taken at acceptance, and ``fetch_ready`` falls before the IDs
       run out.
     - ``+test=id_stall``
   * - DR-4
     - Off-path lookups returned nothing, so a loop of four blocks gave half a
       prediction a cycle.
     - high
     - Every accepted lookup gets a prediction at n+5. The on-path test only
       decides whether it updates the history.
     - ``+test=workload`` (``lookup_rate_pct`` 100 in
       ``signoff_r1_first_whole``)
   * - DR-5
     - Wrong-path resolutions outlived a flush. Later branches of the flushing
       block carry the flush's own ID, a resolution in the flush cycle wrote
       after the squash, and a late one for a freed ID trained the lookup that
       reused it.
     - high
     - ``flush_slot`` squashes entries of the same ID above it. Resolutions are
       checked against a flush in the same and the previous cycle and ignored
       for IDs that are not live. Retire sends none for a squashed ID after
       the flush cycle.
     - ``+test=flush_race`` (resolutions in the flush cycle and one before),
       ``+test=multi_branch`` and ``+test=shadow_full`` (entries of the
       flushing ID above ``flush_slot``), ``+test=workload``
   * - DR-6
     - Age was taken from the oldest unretired ID. A commit and a flush of one
       ID in one cycle made every younger ID look older, so nothing was
       squashed, and a retired entry waiting for its macro write ranked as the
       youngest.
     - high
     - Age is taken from the allocation pointer. Retired entries count as the
       oldest and are skipped by flushes until their write is visible.
     - ``+test=flush_race``, ``+test=loop``
   * - DR-7
     - The checkpoint was the history at n+1 and missed up to three older
       predictions still in the pipeline, so every flush lost history bits.
     - medium
     - The checkpoint is written at n+4 from the history before the ID's own
       bit.
     - ``+test=loop``, ``+test=workload``
   * - DR-8
     - After a flush the first lookup started a new path. A wrong-path address
       held on ``fetch_valid`` through a stall became that start, and the real
       redirect then failed the on-path test until the next flush.
     - medium
     - ``fetch_redirect`` marks the first lookup of a new path. Lookups after
       a flush are off-path until it arrives, and fetch may withdraw a pending
       request. Since the flush change fetch must withdraw it in the flush
       cycle itself (R-2).
     - ``+test=loop``, ``+test=flush_race``
   * - DR-9
     - An ICGx1 in front of a macro clock pin (25 fF) gave 186 ps of delay and
       370 ps of slew at SS, so the pin could not be reached by 300 ps nor meet
       the 60 ps clock slew limit.
     - high
     - The macro clock pins are ungated sinks of the register tree, and
       ``ren_in`` and ``wen_in`` stop the accesses.
     - ``checks/clock_tree.tcl`` on the routed block (SRAM pins by 210.7 ps,
       an estimate, in ``layout_r13_final``), sign-off's clocks check, and
       every bench run, which checks each macro read and write against the
       reference model
   * - DR-10
     - A ``set_max_delay`` from the sensor's ``alert`` pin is dropped, because
       an output pin cannot start a path, so the 120 ps bound was never timed.
     - medium
     - The bound starts at ``u_droop_sensor/clk`` with
       ``-ignore_clock_latency``, at 120 ps plus the view's clock-to-alert
       delay, and our own script reports the pin-to-port delay.
     - sign-off's exceptions and slack checks, and ``checks/alert_delay.tcl``
       on the routed block (41.7 ps in ``layout_r13_final``)
   * - DR-11
     - One single-cut via stack from M9 to the sensor's M5 pin is 34.5 ohm and
       drops 2.8% at 0.57 mA. The core's M5 straps would also short across the
       sensor's pins.
     - medium
     - Two M8 straps of its own net cross each wide M5 pin of the sensor, each
       with a stack of several cuts a level (two stacks of two cuts give
       8.6 ohm, 0.7%). The core's VDD and VSS straps on M5 to M8 are cut back
       to the sensor's ring, and its VSS joins the core's on M9.
     - ``checks/sensor_supply.tcl`` (passes in ``layout_r13_final``) and
       sign-off's routing check. Sign-off's ir check has not run yet, since it
       could not read the routed netlist in ``signoff_r1_first_whole``.

The review found the rest sound on reading: the 5-cycle latency, the table
geometry, writes with masks and no read, the core size, the 100.8 um macro
columns, the 128-cycle initialisation with both readies low, the first AXI
access after an AXI reset, ``s_axi_phase`` at 40% of ``clk``, stage n+3 with the
macro clocked early, and the alert wire.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With 64 IDs outstanding the allocation pointer meets the oldest ID. A
       flush naming the last committed ID then has an empty window, frees
       nothing, and leaves wrong-path shadow entries alive.
     - high
     - At most 63 IDs are outstanding, and ``fetch_ready`` is low at 63.
     - ``+test=id_stall``
   * - 2
     - A lookup accepted in the cycle after ``flush_valid`` took its ID from
       the pointer that the flush rewrites at the same edge, so two lookups
       could share an ID.
     - high
     - ``fetch_ready`` was made low in the cycle after every accepted flush.
       After the freeze the lookup of that cycle is kept instead and takes
       ``flush_id + 1`` through a bypass from the flush register (Review of
       the flush change, R-1).
     - ``+test=flush_race``, and the ``fetch_ready`` check of every run
   * - 3
     - With the shadow structures full, the oldest entry was replaced. A burst
       of wrong-path resolutions then evicted the on-path entries that older
       lookups still needed.
     - medium
     - The youngest unretired entry is replaced only when it is younger than
       the new resolution. Otherwise the resolution is dropped.
     - ``+test=shadow_full``
   * - 4
     - An AXI reset that held the divider stopped ``axi_clk``, so its own
       synchroniser was never clocked and the reset never ended. A core reset
       that held it froze the AXI port during a core reset.
     - high
     - Neither reset alone holds the divider. While both are seen asserted
       together, the phase is held at 0 and the gate open, so ``axi_clk``
       follows ``clk``. A one-cycle clear, planned first, left the phase
       unknown in four-state simulation.
     - ``+test=reset_core``, ``+test=reset_axi``, the joint reset at the start
       of every run, and the four-state check (``tests/xcheck``)
   * - 5
     - After a taken prediction the lookups already in flight carried fetch's
       sequential guesses. One of them could equal the target, pass the
       on-path test and update the history, although fetch discards it, and
       the real redirected lookup then failed the test.
     - medium
     - After an on-path prediction whose next address is not the next
       sequential block, lookups are off-path until one arrives with
       ``fetch_redirect``, which fetch sets on that restart.
     - ``+test=workload``, ``+test=flush_race``
   * - change
     - The plan let the youngest match per table and slot override a counter.
       That needs an age search over every matching entry inside the n+2
       search, and keeps several entries for one key.
     - low
     - One entry per key, and the older one is kept. An older entry survives
       every flush that a younger one survives, so keeping it is retire-safe,
       and the lookup needs no age search.
     - ``+test=loop``, ``+test=shadow_full``, for the shadow buffer only. No
       run meets a shadow BTB key held by an older entry.

Review of the later changes
---------------------------

The divider hold, the one-entry-per-key shadow structures with their age
table, the trimmed per-ID records, the 63-ID limit with the flush and path
rules, and the AXI timing were reviewed again against the requirements and
the plan, with concrete cases worked cycle by cycle. The review found no
high-severity fault.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L-1
     - A shadow write and a free of the same entry can meet at one edge: a
       replacement whose victim a flush frees in the same cycle, or an
       overwrite of a retired entry at the edge that frees it. The plan gave
       no outcome.
     - medium
     - The write wins, and the entry holds the new resolution. The RTL and
       the model already behaved so; the interface now states it.
     - ``+test=shadow_full`` (lock-step round)
   * - L-2
     - A resolution that meets its own commit is written as retired and can
       evict a younger live entry to hold an entry that lives one cycle.
     - low
     - None. The loss is one speculative counter until that younger branch
       commits, which costs accuracy and never lets wrong-path state outlive
       a flush. The case needs a full buffer and a resolution exactly one
       cycle before its commit.
     - reasoning only
   * - L-3
     - An AXI reset pulse shorter than two clk cycles can reach the
       divider's clk-side synchroniser and not the AXI-side one, so an
       axi_clk edge occurs that ``s_axi_phase`` does not mark.
     - low
     - Each reset must be held for at least 4 clk cycles, and the power-on
       reset asserts both together. Taking the divider's term from the AXI
       synchroniser instead would leave axi_clk unknown from an all-X start.
     - interface rule; the four-state check
   * - L-4
     - Two of the 19 record metadata bits (the base counter) were thought to
       be unread by execute.
     - none
     - No fault: execute takes the base counter when the base table is the
       provider, since it updates the shadow buffer entry from it.
     - every bench run (record contents reach the shadow buffer)
   * - L-5
     - A flush may name an ID whose record is not written yet (a lookup
       accepted one cycle earlier), and the history is then restored from an
       earlier use of that ID.
     - low
     - The interface now requires ``flush_id`` to name an ID whose prediction
       has left the block, or the last committed ID.
     - interface rule; the bench keeps to it
   * - L-6
     - The reset text said every clk register returns to its reset value on
       a core reset, which contradicts the divider running through it, and
       left the power-on reset open.
     - low
     - The divider and its synchroniser are exempt; the power-on reset is a
       joint one of at least 4 clk cycles.
     - ``+test=reset_core``, the four-state check
   * - L-7
     - At 40 shadow buffer entries the routed block holds about 61,000
       cells, over the specification's "about 50,000".
     - low
     - The plan sets the depth by the synthesized count, where 40 entries
       give 45,080 cells; the rest is clock, scan-enable and hold buffers of
       the layout. Layout work brought the routed block to 53,467 cells, and
       the plan now sets the size at 45,000 synthesized and 53,500 placed
       cells (design plan, Size).
     - ``runs/synth_shadow_depth.rst``, ``runs/release_1_0.rst``

Review of the flush change
--------------------------

After the freeze, the lookup in the cycle after a flush was kept instead of
being refused (design plan, IDs and flush). The change was given to a
reviewer who had no part in it, with the requirements, the plan and the
interface only, before the RTL changed. The reviewer worked the cases below
cycle by cycle and found three faults, all fixed in the documents before the
RTL. The directed cases run in ``+test=flush_race`` from its second part,
with a direct expectation for each outcome that the interface states, and the
model compares every output in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R-1
     - The plan set ``next`` to ``flush_id + 1`` at the edge ending f+1 even
       when the lookup accepted at that edge had taken ``flush_id + 1``. The
       next lookup then took the same ID, overwrote its record, and with 63
       outstanding a 64th ID was handed out.
     - high
     - ``next`` becomes ``flush_id + 2`` when a lookup transfers at that edge,
       and the ready register counts from that value. The RTL was written so
       from the start.
     - ``+test=flush_race`` (IDs after consecutive flushes and at 63
       outstanding), the RTL's assertion that no live record is overwritten
   * - R-2
     - Whatever fetch offers in f+1 now transfers and counts as the first
       lookup after the flush. A wrong-path request with ``fetch_redirect``
       still held in f+1 would become on-path and train the history.
     - medium
     - Fetch must see ``flush_valid`` in the cycle the block does, and offer
       in f+1 only the new path's first lookup or nothing. The block cannot
       tell the two apart.
     - interface rule; the bench's fetch withdraws its request in the flush
       cycle
   * - R-3
     - A resolution for a branch of ``flush_id`` above ``flush_slot`` that
       arrives after the flush cycle passes, because the ID stays live, and
       fills shadow state that outlives the flush. This held before the
       change too.
     - medium
     - Retire sends no resolution after the flush cycle for such a branch,
       and none later than f+1 for an ID after ``flush_id``.
     - interface rule; the bench keeps to it
   * - C-1
     - Flushes in consecutive cycles, and two cycles apart.
     - none
     - Each applies in turn at its own f+1. The first lookup kept after the
       last flush takes its ``flush_id + 1`` and hashes with its restored
       history.
     - ``+test=flush_race``
   * - C-2
     - A flush at 63 outstanding IDs, naming the last committed ID or the
       youngest delivered one.
     - none
     - The first frees all 63 and raises ``fetch_ready`` in f+1. The second
       frees nothing, and ``fetch_ready`` stays low until a beat.
     - ``+test=flush_race``, ``+test=id_stall``
   * - C-3
     - A commit and a flush of one ID in one cycle.
     - none
     - Both apply, no ID stays outstanding, and the lookup in f+1 takes the
       next ID.
     - ``+test=flush_race``
   * - C-4
     - Resolutions at f, f+1 and f+2, for squashed IDs, surviving IDs and
       ``flush_id`` itself.
     - none
     - Squashed IDs are ignored at f and f+1, and the new lookup's ID is not
       live before its n+4. Surviving ones are written. ``flush_id`` above
       ``flush_slot`` is R-3.
     - ``+test=flush_race``
   * - C-5
     - A redirect lookup offered in f+1, or first in f+2.
     - none
     - Either way the first kept lookup takes ``flush_id + 1`` and starts
       the new path.
     - ``+test=flush_race``, ``+test=workload`` (restarts after 0 to 4 idle
       cycles)
   * - C-6
     - A flush in the first cycle after the core reset ends, and after the
       AXI reset alone ends.
     - none
     - The first is in the initialisation pass and is ignored. The first
       flush taken after a core reset names ID 63 and restores a zero
       history with ``flush_taken``. An AXI reset alone leaves flushes as in
       mid-traffic.
     - ``+test=flush_race``
   * - C-7
     - A flush during the initialisation pass, its last cycle included.
     - none
     - Ignored. ``fetch_ready`` rises on time, and the first lookup takes
       ID 0.
     - ``+test=flush_race``


Predictor barrier review (release 1.1)
--------------------------------------

Before the barrier's patch was written, one more reviewer, who saw only the
requirements, the specification and the interface document, worked named
cases through the change: a request with 63 IDs outstanding, a flush during
the drain, a core reset and an AXI reset in each phase, a request during the
initialisation pass, two requests back to back, and an access in the first
cycle after the barrier. Every fault below is fixed in the specification and
the interface document. The runs named are those of the patched bench in
``eco/``, which keeps the twelve runs of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B-1
     - The drain waited for every ID. Lookups that fetch discarded after a
       taken prediction among the last five before the request are freed
       only by a later beat or a flush, and neither comes while lookups are
       held off, so the drain never ended and the core hung.
     - high
     - A register keeps the youngest on-path ID, and the drain ends when the
       pipeline is empty and that ID is no longer outstanding. The clear
       frees the discarded IDs.
     - ``+test=flush_race``, ``+test=workload``
   * - B-2
     - The end of the drain after a flush had two readings, one cycle apart.
     - medium
     - The end is defined on the registered pointers and the youngest
       on-path ID, with the cycle at which a beat and a flush are seen.
     - ``+test=flush_race``, ``+test=id_stall``
   * - B-3
     - A request during the refill was both merged and restarted.
     - medium
     - A request is ignored in every phase while ``barrier_busy`` would read
       1.
     - ``+test=axi``
   * - B-4
     - The shortest barrier was given as 131 cycles.
     - low
     - 132 cycles, from the write's edge to the first edge at which a lookup
       can transfer again.
     - ``+test=init``, ``+test=axi``
   * - B-5
     - The paragraph on the last beat of the drain said d is at most c+2.
     - low
     - d is at least c+2, so the beat's write lands no later than the edge
       ending d.
     - ``+test=id_stall``
   * - B-6
     - The reset of the barrier's own flops was not given. On the predictor
       reset, the refill flop would be cleared at the edge that sets it.
     - high
     - The request detector and the three phase flops keep the core reset
       alone.
     - ``+test=axi`` (``barrier_busy`` in the refill)
   * - B-7
     - A request met by the last cycle of a core reset could be taken after
       it if the edge detector were reset.
     - medium
     - The edge detector has no reset, so such a request is dropped.
     - ``+test=reset_core``
   * - B-8
     - ``commit_ready`` was said to be low in the clear cycle, but the plan
       gated only ``fetch_ready``.
     - medium
     - ``commit_ready`` takes the predictor reset, so it is low in the clear
       cycle.
     - every run with a barrier (checked each cycle)
   * - B-9
     - What ``STATUS`` reads in the clear cycle was not given.
     - low
     - Given in the interface document.
     - ``+test=axi``
   * - B-10
     - ``FLUSHES`` counts accepted flushes, but a flush in the clear cycle was
       called ignored and still counted.
     - low
     - The register counts flushes at the port outside a core reset and the
       initialisation pass, the clear cycle included.
     - ``+test=axi``, ``+test=init``, ``+test=reset_axi``
   * - B-11
     - The older sections gave the release 1.0 rules for ``fetch_ready``,
       ``commit_ready``, flushes, resolutions, ``next``, the written bit and
       the initialisation pass as complete.
     - medium
     - Each names the barrier where it changes the rule.
     - every run with a barrier
   * - B-12
     - After a barrier, a flush naming retire's last ID before it would
       corrupt the pointers.
     - medium
     - The most recently committed ID after a barrier is 63, as after a core
       reset.
     - ``+test=flush_race``
   * - B-13
     - The reason given for merging a second request was false, since beats
       in the drain train the tables.
     - low
     - The reason is that every write between the two requests lands before
       the clear. Two writes take effect at least 6 cycles apart.
     - ``+test=axi``

A second request whose request cycle falls in the clear cycle of the first
was not reached by any run, since it needs a drain that ends exactly 6
cycles after the first request. ``STATUS.init_busy`` in the clear cycle of a
request made during the initialisation pass is not checked either, because
no AXI read samples that cycle in the runs. The bench's own review of the
drain found that a beat for a discarded ID sent before the request moved
``oldest`` past the youngest on-path ID plus one, which the first form of
the rule (equality) would never have seen. The rule now tests whether the ID
is still outstanding (``+test=flush_race``, ``+test=reset_axi``).


Base-table mode review (release 1.2)
------------------------------------

Before the patch of ``base_only`` was written, one more reviewer, who saw
only the requirements, the specification and the interface document, worked
cases through the change: a write of ``CTRL`` with each combination of bits,
writes in each phase of a barrier and during the initialisation pass, each
reset alone and both together around a write, lookups in flight at the
write's edge, commits of lookups made before and after it, the enables at 0
with ``base_only`` at 1, and read-back. The faults below are fixed in the
specification and the interface document. The runs named are those of the
release 1.2 bench, which keeps every run of release 1.1. Sign-off allows 12
runs, so the new tests follow three of them in the same run: ``+test=axi
+then=base_only``, ``+test=reset_core +then=base_reset`` and ``+test=init
+then=barrier_meet``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - The plan made the change on spare cells that no section established,
       and called about 40 cells "a few gates", with no slack given for the
       compare stage after the hit masks.
     - high
     - The specification plans the spare cells (section Spare cells) and
       counts the cells of the change. The ECO records give the slack of the
       compare stage and of the ``base_only`` paths.
     - spares plan check, metal ECO sign-off
   * - M-2
     - ``CTRL[31:4]`` had no specified value, so the claim that release 1.1
       software keeps the tagged tables on had no rule behind it, and
       software could not detect the mode.
     - low
     - ``CTRL[31:4]`` reads 0 and ignores writes, as ``CTRL[31:3]`` did in
       release 1.1. A write of 1 to bit 3 that reads back 1 detects the mode.
     - ``+then=base_only``
   * - M-3
     - With ``shadow_en`` cleared and ``base_only`` set in one write, the base
       counter of the lookup whose n+2 is the write's cycle had two readings.
     - low
     - The counter comes from the shadow buffer where the search in n+2
       found it, with ``shadow_en`` as it stood in n+2.
     - ``+then=base_only``
   * - M-4
     - The lookup pipeline, the AXI reset and the scan chain counts were not
       updated for the new mode and flop, and one more flop in a chain flips
       the parity of its ``scan_out``.
     - low
     - Each section names the change. The scan shift simulation traces the
       chains and their lengths from each netlist.
     - scan shift simulation of the metal ECO

Writing the release 1.2 bench found that ``STATUS.init_busy`` in the clear
cycle of a barrier requested during the initialisation pass cannot be seen
at the ports. Nothing is outstanding in the pass, so the drain ends in r+2
and the clear falls in r+3, which no read samples. The interface now says
so, and ``+then=barrier_meet`` reads the drain (r+2) and the first refill
cycle (r+4) instead, with a clear cycle of a request made outside the pass.
It also found that the interface's "1 only for a request made during the
initialisation pass" did not cover a request in the last cycle of the pass,
whose drain follows the pass and reads 0. The text now ties the clear cycle
to the last cycle of the drain. ``+test=reset_axi`` misses its own case (an
AXI reset in a drain) on seeds 4 and 8 of the 1.2 bench and seed 20 of the
1.1 bench. The released seed passes, and the run is left as released.


Review of the 950 MHz grade
---------------------------

One more reviewer, who saw only the requirements, the design plan and the
interface, worked the grade's budgets and plan through. The reviewer
recomputed every figure of the grade's stage, port, power and IR tables and
found them right. The plan was written, and release 1.2's routed database
timed at 1,052 ps, before any layout of the grade, but the first layouts of
the grade (``g950_r1``) ran before the review rather than after it. Their
results did not enter the plan that was reviewed, and no fault below asked
for a change to the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - The interface gave only the 850 MHz budgets. A core built to its
       470.4 ps for fetch and the grade's 631.2 ps inside add to 1,101.6 ps
       in a 1,052 ps cycle, and the commit and flush inputs to 1,120.2 ps.
     - medium
     - The interface gives the budgets of both grades, the reset bound as
       one ``clk`` period of each.
     - grade's sign-off slack with its own SDC
   * - G-2
     - The crossings between ``clk`` and ``axi_clk`` had no stage budget,
       and nothing bounds how far the AXI flops may arrive ahead of the clk
       flops. The read mux into ``s_axi_rdata`` had +9.4 ps at 1,052 ps on
       release 1.2.
     - medium
     - A crossing row in the stage table (803 ps with 30 ps between the
       domains' mean arrivals); the grade's tree is judged by sign-off
       slack on both clocks, and the arrivals are reported.
     - grade's sign-off slack, clock tree check
   * - G-3
     - The ``commit_valid`` endpoints were budgeted as port registers, while
       a clock-gate enable is checked earlier by the gate's delay.
     - medium
     - None needed: the shortfall report shows the endpoints are flop D pins
       behind enable multiplexers. The plan says so.
     - ``shortfall_1_2``
   * - G-4
     - The grid leaves the two west corners of the core 28.3 and 28.4 um from
       an anchor, so the 25 um reach holds only on a measured placement, and
       release 1.2's ``spares.csv`` does not describe the grade.
     - low
     - The plan check runs on the grade's placement and final DEF, and
       ``make views`` writes the grade's own list.
     - grade's spares plan check, grade's views
   * - G-5
     - The same core with about 1,000 more cells cannot start at 54.0%.
     - low
     - The plan gives the grade's figure, 54.1%, within the floorplan
       check's 54 +- 1%.
     - grade's floorplan check
   * - G-6
     - At 2.24 mW a macro's 25 single-cut stacks drop 4.4 mV against their
       4 mV share.
     - low
     - The plan restates the share at 2.24 mW (28 stacks); sign-off measures
       the drop on the grade's grid.
     - grade's sign-off IR
   * - G-7
     - The shortfall's worst -19.6 ps did not reconcile with the 850 MHz
       slacks in the plan, which were release 1.0's and 1.1's, and hold was
       judged at SS only.
     - low
     - The plan gives release 1.2's own +39.7 ps and its path, and the
       shortfall at FF (no hold miss).
     - ``shortfall_1_2``, ``shortfall_1_2_ff``
   * - G-8
     - The plan did not name the grade's RTL, and release 1.0's RTL has
       neither the barrier nor ``base_only``.
     - low
     - The plan names the frozen RTL with the patches of 1.1 and 1.2, in
       which ``base_only`` has its RTL form.
     - grade's equivalence and bench
   * - G-9
     - The macro rows at 44.4 and 78.0 um are not on the 2.16 um grid that
       the plan named.
     - low
     - The plan says that the bottom row is on the grid and the rows above
       abut it.
     - floorplan check


Review of the low-power grade
-----------------------------

One more reviewer, who saw only the requirements, the specification and the
interface, worked the plan of release 1.4 through before any layout of it.
The reviewer recomputed the power groups, the gated pin power, the gates'
own power and the enable budgets and found them right, and found no fault of
high severity. The plan was fixed as below, and the layout started after
this review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - Each gate was to be hung on a tree net of its own, so an SRAM's read
       and write clocks could arrive up to about 30 ps apart (the spread of
       release 1.2's macro pins). A commit writing word w at edge c+2 and a
       lookup reading w at the same edge must return the old word, and no
       timing check orders the two pins.
     - medium
     - Both gates of an SRAM hang on one net, side by side, and the flow
       reports the two pins' difference for every SRAM.
     - the layout's clock tree step (``low_power_r1``)
   * - L-2
     - The whole saving rests on sign-off's power check seeing the gated
       clock nets toggle only in accessed cycles. Release 1.2's annotation
       of 1.70068e9 toggles a second on the pins cannot tell a simulated
       toggle count from a propagated ideal clock.
     - medium
     - The first layout's sign-off power and its annotation of the gated
       pins are read before any other work on power.
     - the first layout's sign-off (``low_power_r1``)
   * - L-3
     - Only the workload was said to run with the clock-edge check, not the
       resets alone, the first cycles after them, the barrier or flushes.
     - low
     - The plan cites the bench record, in which every bench test ran with
       the check on seeds 1 to 8 in both simulators.
     - ``low_power_bench``
   * - L-4
     - ``wen`` is not a bare register output: the initialisation write
       passes through the predictor reset's logic, and in scan mode
       ``rst_n`` reaches the gate enables.
     - low
     - The plan says so. The shift mode's port delay on ``rst_n`` times that
       path at the gates.
     - sign-off timing in ``shift``
   * - L-5
     - Text outside the grade's section still said that the macro clocks
       are ungated, gave the older ICGx1 figures and let every SRAM have a
       buffer of its own.
     - low
     - Those passages now name the releases they hold for and point to the
       grade's section.
     - none (text)
   * - L-6
     - The grade's targets gave the macro pin limit as 350 ps, delivered by
       300 ps, while the 350 ps includes the 50 ps assumed inside the SRAM.
     - low
     - The limit at the pin is 300 ps, and the hang target 265 ps.
     - own clock tree check
   * - L-7
     - The interface said that every port behaves as in release 1.2 in
       every cycle, which does not hold for ``scan_out`` in shift, since
       the chains are stitched from the new placement.
     - low
     - The sentence holds for functional mode, and the chains come from the
       grade's netlist.
     - scan shift simulation of the grade
   * - L-8
     - The gate's hold at FF was excused with its SS Liberty value.
     - low
     - The plan quotes the FF Liberty (-11 to -32 ps).
     - sign-off hold at FF


Review of the compact grade
---------------------------

One more reviewer, who saw only the requirements, the specification, the
interface and the release's limits, worked the plan of release 1.6 through.
The first layout of the plan ran beside the review, and its record follows
this review. The reviewer recomputed the area budget, the outline, the
expected utilization, the pin spacing, the channel widths, the sensor's
place and the clock distances and found them right, apart from the figures
below. The plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - Release 1.2's spare grid still has 20 points in the smaller core, not
       fewer, and 7 of them fall on SRAMs (x = 137.4 and 175.2 um in the
       core). No grid column crosses the east channel, whose cells are up
       to 67 um from a grid point.
     - high
     - The plan now says so. The grade's hook already packs a group whose
       point falls on an SRAM beside it, within 10.8 um, and those groups
       serve the east channel. The flow is unchanged.
     - spares plan check: 28 groups, 1.04%, worst 23.18 um (run
       ``compact_r1``)
   * - C-2
     - The strips above and below the SRAM columns shrink from 19.35 to
       8.28 um, so the tracks across a double column fall by about 18%
       (2,280 to 1,877) with the same demand, where release 1.4 already had
       21 tracks of M6 overflow. The plan named no remedy.
     - high
     - The plan gives the figures. The first global route had 95 tracks of
       overflow, 93 of them on M6 over the double columns, and the run record
       says where. It was left to the detailed router, which ended with no
       violation.
     - sign-off's routing and DRC checks (run ``compact_r1``)
   * - C-3
     - The specification's 54% starting utilization (section Core size)
       contradicts the plan's 65%, and the utilization check would fail.
     - medium
     - The plan states that 54% belongs to the frozen outline and that this
       grade's outline follows from its own die goal (at least 64.9%). The
       utilization check and the grade's floorplan check take 65%.
     - ``checks/utilization.tcl`` with 65%, the grade's floorplan check
   * - C-4
     - A margin of 4.14 um above and below the columns is 15.33 rows and off
       the 2.16 um grid of section Floorplan.
     - low
     - The macro script already places the bottom row on the grid, 4.32 um
       above the core's edge, with 3.96 um above the top row. The plan says
       so.
     - the floorplan of run ``compact_r1``
   * - C-5
     - The east columns move by 17.388 um, which is not a whole number of M5
       tracks, so release 1.4's shifts would put their pins a quarter track
       off.
     - low
     - None needed in the flow: the macro script computes each column's
       shift from the M5 track grid. The plan says so.
     - sign-off's routing and DRC checks
   * - C-6
     - The plan said that the paths from an M9 pin to a load get shorter,
       but the M9 pitch stays 8 um. What rises is the cells' current over the
       free core, by about 32%.
     - low
     - The plan gives that reason and expects at most about 0.55%.
     - sign-off's IR drop check
   * - C-7
     - Pins scaled without regard to the supply straps can meet a strap's
       track over the west outer SRAM, where M6 is the only horizontal
       layer.
     - low
     - None. The pins stand at the die edge, outside the core's straps, and
       the router reached every pin without a violation. The pin plan is
       generated data, placed by the flow's IO hook.
     - sign-off's routing, DRC and LVS checks
   * - C-8
     - The interface document and the integration notes had no paragraph on
       release 1.6, and the supply pin count changes with the outline.
     - low
     - Both now have one, with the outline, the pin places and the M9 pins.
     - the LEF read-back of the grade's views
   * - C-9
     - The core area is 19,320.2 um2, the free core 12,803.4 um2 and the
       middle 84.76 um wide.
     - low
     - Figures corrected.
     - none (text)

Review of the 64-word derivative
--------------------------------

One more reviewer, who saw only the requirements, the specification, the
interface and the derivative's limits, worked the plan of release 1.7
through. The reviewer recomputed the capacity of every table, the
initialisation pass, the metadata and shadow buffer widths, the SRAM area
(17 x 234.08 um2), the register loss (48.1 um2, 132 scan flops), the core,
die, aspect, utilization and savings of the outline, the halo area, the row
stack and gaps, the middle width, the sensor's place at the base table's
height, the west pin span (80.3 um around ``droop_alert``) and the spares
grid, and found them right, apart from the figures below. Blocks that
differ only in the bit that leaves an index never hit each other's entries,
as the plan says, but a folded bit can cancel the bit that it is folded
onto (R-1). Rows whose fix says "proposed" are open until the plan takes
them.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - ``B[7]`` is folded into ``btag`` bit 0, which already holds ``B[8]``.
       Blocks 0x080 and 0x100 (4 KB apart) fall in set 0 with the same tag,
       so a branch of one hits in the other with its slot and target. The
       miss is never repaired, because ``main_hit`` is set at that slot, so
       the commit does not fill the BTB and execute does not fill the shadow
       BTB. Release 1.6 had no BTB alias within one aligned 64 MB region.
     - high
     - Taken: ``B[7]`` is folded into bit 12 (``btag ^ {B[7], 12'b0}``),
       which holds only ``B[20]`` and ``B[33]``, in the specification and in
       ``eco/rf64/rtl.patch``. The nearest alias is then 32 MB apart. The
       victim way stays ``btag[1:0]``.
     - ``+test=alias64``, with a pair of blocks that differ in ``B[7]`` and
       ``B[8]``
   * - R-2
     - ``bidx = {B[8] ^ B[7], B[6:0]}`` makes blocks 0x0C0 and 0x140, 128
       blocks (4 KB) apart, share base counters, so a contiguous 8 KB of
       code can share 128 pairs of counters. With ``bidx = B[7:0]`` no two
       blocks of any contiguous 256 share. The plan compares only with the
       512-block distance of release 1.6.
     - medium
     - Kept, with this reason: the derivative's requirement is that two
       blocks that differ only in the bit that leaves an index do not share
       an entry, and ``B[7:0]`` would let every pair 256 blocks apart share
       its counters silently. The nearer pairs that share under the XOR are
       the specification's documented case (``B[7]`` and ``B[8]`` both
       different).
     - ``+test=alias64``
   * - R-3
     - The commit write set still addresses the base word as
       ``commit_addr[8:2]`` and the BTB fill as set ``commit_addr[7:0]``
       (section Commit write set), and the execute port records the base
       index as ``B[8:0]``. The derivative gave only the lookup's formulas.
       The interface's bullet names lookups alone.
     - medium
     - The plan now gives the commit's base word, BTB set and tag and the
       execute port's base index at 64 words. Proposed: the interface's
       first bullet names the commit writes as well.
     - ``+test=last_word``, ``+test=alias64``
   * - R-4
     - The interface gives the derivative's reset figures (words at b+2+k,
       ready from b+65) but leaves the barrier's to be derived: refill
       d+2 to d+65, ``barrier_busy`` in r+2 to d+65, ready again from d+66,
       and 68 cycles for a barrier with nothing in flight, in place of
       d+129, d+130 and 132. A bench written from the document has to
       guess which figures move.
     - medium
     - Proposed: list these four figures in the interface's paragraph on
       the derivative.
     - the bench's barrier tests in the derivative's sign-off run
   * - R-5
     - The interface says that every register behaves as in release 1.6, so
       ``ID`` reads 0x4250_5501 in both depths and software cannot tell
       which tables it has. The scan chains hold 132 fewer flops, so their
       lengths and ``scan_out`` polarity are not release 1.6's either.
     - low
     - Proposed: a new ``ID`` constant for the derivative, and a sentence
       that its chains come from its own layout.
     - open
   * - R-6
     - Per-ID records (19 execute bits, 5,248 flops) and the shadow buffer
       entry (26 bits) were left at their 128-word widths. The 132 lost
       register bits are not broken down: 64 come from the records and 40
       from the shadow buffer, the other 28 from index, result and write
       registers.
     - low
     - The plan now gives 18 bits and 5,184 record flops, and 25-bit entries
       and 1,780 flops for the shadow buffer. Proposed: itemise the other 28.
     - none (text)
   * - R-7
     - The outline was said to be found as in the compact grade, which
       rounds the height down to stay above 65%. That gives 390 rows and
       3,168 sites (65.22%, die 19,226.5 um2). The plan has 391 rows, which
       gives 64.89%.
     - low
     - The plan now says that the height is rounded up and gives the
       390-row figures. Proposed: take 390 rows, or keep 391 on the floorplan
       check's band with a written reason.
     - ``checks/utilization.tcl`` and the floorplan check on run ``rf64_r1``
   * - R-8
     - Release 1.6's standard cells over the free core are 7,720.2 /
       12,804.7 = 60.3%, not 61.2%. The area table omits the buffers and
       inverters of repair (7.0 um2 in release 1.6, 6.0 um2 by difference
       in the derivative), so neither column sums to its total. Its halo
       figure for release 1.6 (6,291.5 um2) differs from the compact grade's
       6,292.8 um2.
     - low
     - The plan now gives 60.3% and 62.9% in the text. Proposed: add the
       repair class, read from ``make rf64-area``.
     - none (text)
   * - R-9
     - With 6-bit addresses the macro has 208 signal pins, not as many as
       before, so a channel serves 1,248 pins.
     - low
     - Figures corrected.
     - none (text)
   * - R-10
     - The gaps add M2 and M4 tracks only. M6 already crosses the SRAMs at
       every height, since they block M1 to M4.
     - low
     - Wording corrected. The 2 x 300 tracks are those of M2 and M4.
     - sign-off's routing and DRC checks on run ``rf64_r1``
   * - R-11
     - With an 18 um east channel the grid point at core x = 137.4 um lies
       in the east middle column, 7.74 um from its east edge, so the first
       free site in the east channel is 9.74 um away, not beyond 10.8 um.
       With 22 um the points at core y = 15, 44.97 and 74.94 um still fall
       on that column, 3.74 um from its edge. The 4 um comes out of the
       middle (79.1 to 75.1 um).
     - low
     - Proposed: give the reason from the nearer edge (a group of up to
       4 um also has to fit within the search), or keep 18 um if the hook
       reaches.
     - spares plan check on run ``rf64_r1``
   * - R-12
     - Release 1.6's grid column at core x = 175.2 um falls outside the
       171.504 um core, so no grid column lies within 34.1 um of the east
       edge. A cell in the top strip at the north-east corner is 34.1 um
       from the anchor at (137.4, 104.91) um. A cell in the bottom strip at
       the south-east corner is 29 to 32 um from the group moved off
       ``btb1_hi`` into the east channel. No tag-compare or control group
       lies in the east. Taps, and the port buffers of any north or south
       pins near the corners, can sit there. The plan gives no worst
       distance.
     - medium
     - Proposed: a group at each east corner strip, or a grid column
       anchored from the east edge, and the worst distance in the plan.
     - spares plan check on run ``rf64_r1``
   * - R-13
     - The plan said that the tag compares of the west columns lie within
       25 um of the sensor. Those of the top and bottom rows lie 15 to 44 um
       from it, and those of the west inner column face the middle, 27.6 um
       from the sensor at the top and bottom rows. The requirement is met by
       the nearest compare logic, that of ``tage4_lo`` beside it.
     - low
     - Wording corrected.
     - ``checks/sensor_keepout.tcl`` on run ``rf64_r1``
   * - R-14
     - The IR expectation rests on cell current falling by about 7%, but
       the cell area at the floorplan falls by 0.9% (7,720.2 to 7,650.0
       um2) with the same traffic, so cell current over a free core 5%
       smaller rises by about 4%. Each macro draws its 2.86 mA over a
       footprint 17% shorter, so fewer M8 and M7 straps cross it. The
       1.4 ohm of via stacks per macro (25 single-cut stacks on each net)
       is not derived again.
     - medium
     - Proposed: count the via stacks over a 28 um macro in each row and
       state the expected drop from the 4% rise.
     - sign-off's IR drop check in the derivative's sign-off run
   * - R-15
     - Stage budgets n+2, n+3 and c+2, the 10 ps bound between ``rclk`` and
       ``wclk``, the gate size and the power all use the figures of the
       128-word macro (218 ps read, 50 ps setup and hold, 25 fF clock pins,
       1.345 pJ an edge, 50 ps inside). The plan gives none of the 64-word
       macro's, and does not say that its behavioural model returns the old
       word on a read and write of one word at one edge.
     - medium
     - Proposed: tabulate the 64-word macro's view figures beside the
       128-word ones, redo any budget that moves, and state the model's
       same-edge behaviour.
     - the derivative's sign-off run (timing, power), ``checks/sram_clocks.tcl``
   * - R-16
     - The post-tree hook puts back a buffer in front of each SRAM's gate
       pair, which release 1.4 removed (17 BUFx12f, 0.445 mW, 4.5 um2). The
       plan gives no size, no expected insertion at the SRAM pins (buffer
       and gate ahead of the 265 ps limit), no expected spread against
       release 1.6's 74.3 ps and the 80 ps limit, and no number for the
       budget of buffer inputs on a tree net.
     - low
     - Proposed: state the buffer, the budget and the expected insertion and
       spread.
     - ``checks/clock_tree.tcl`` and ``checks/sram_clocks.tcl`` on run
       ``rf64_r1``
