elaeagnus-bpu interface
=======================

``bpu`` has six interfaces: fetch and prediction on the north edge, execute,
commit and flush on the south edge, and AXI4-Lite control with the sensor
alert on the west edge. Scan sits on the east edge. Everything except the AXI
port and the alert is sampled and driven on the rising edge of ``clk``.

Cycle k runs from one rising ``clk`` edge to the next, and "the edge ending
k" closes it. A transfer happens at an edge where its valid and ready were
both high in the cycle that edge ends. The table encodings, the metadata
layout and the prediction rules are in the elaeagnus-bpu design plan, which
this document cites by section title.


Ports
-----

Budgets are external delays from the mean clock arrival at the port
registers, as the specification's I/O budgets give them: 40% of ``clk`` for
fetch in, 45% for fetch and prediction out, 50% for execute, 55% for commit
and flush, and 40% of ``axi_clk`` for AXI4-Lite. The scan ports take 40% of
the 10 ns shift period.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 14 46

   * - port
     - dir
     - width
     - clock
     - budget (ps)
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.176 ns (10 ns in shift)
   * - ``rst_n``
     - in
     - 1
     - none
     - 1176 max
     - core reset, asynchronous, active low
   * - ``axi_rst_n``
     - in
     - 1
     - none
     - 1176 max
     - AXI reset, asynchronous, active low
   * - ``fetch_valid``
     - in
     - 1
     - clk
     - 470.4
     - lookup request
   * - ``fetch_addr``
     - in
     - 48
     - clk
     - 470.4
     - fetch address: [47:5] block address, [4:2] fetch offset, [1:0] ignored
   * - ``fetch_redirect``
     - in
     - 1
     - clk
     - 470.4
     - this lookup starts a new path
   * - ``fetch_ready``
     - out
     - 1
     - clk
     - 529.2
     - a lookup can be accepted (registered)
   * - ``pred_valid``
     - out
     - 1
     - clk
     - 529.2
     - a prediction is delivered in this cycle
   * - ``pred_taken``
     - out
     - 1
     - clk
     - 529.2
     - the predicted branch is taken
   * - ``pred_slot``
     - out
     - 3
     - clk
     - 529.2
     - slot of the predicted branch, 7 when none is known
   * - ``pred_target``
     - out
     - 48
     - clk
     - 529.2
     - next fetch address, bits [1:0] zero
   * - ``pred_id``
     - out
     - 6
     - clk
     - 529.2
     - ID of the lookup
   * - ``pred_meta``
     - out
     - 64
     - clk
     - 529.2
     - metadata, to be returned at commit
   * - ``exe_valid``
     - in
     - 1
     - clk
     - 588.0
     - a branch resolution (no ready)
   * - ``exe_id``
     - in
     - 6
     - clk
     - 588.0
     - ID of the prediction that covered the branch
   * - ``exe_addr``
     - in
     - 43
     - clk
     - 588.0
     - block address of the branch (fetch address [47:5])
   * - ``exe_slot``
     - in
     - 3
     - clk
     - 588.0
     - slot of the branch
   * - ``exe_cond``
     - in
     - 1
     - clk
     - 588.0
     - the branch is conditional
   * - ``exe_taken``
     - in
     - 1
     - clk
     - 588.0
     - resolved direction
   * - ``exe_target``
     - in
     - 48
     - clk
     - 588.0
     - resolved target, bits [1:0] ignored
   * - ``commit_valid``
     - in
     - 1
     - clk
     - 646.8
     - a retired ID
   * - ``commit_id``
     - in
     - 6
     - clk
     - 646.8
     - the retired ID
   * - ``commit_addr``
     - in
     - 43
     - clk
     - 646.8
     - block address of the retired branch
   * - ``commit_slot``
     - in
     - 3
     - clk
     - 646.8
     - slot of the retired branch
   * - ``commit_cond``
     - in
     - 1
     - clk
     - 646.8
     - the branch is conditional
   * - ``commit_taken``
     - in
     - 1
     - clk
     - 646.8
     - its direction
   * - ``commit_target``
     - in
     - 48
     - clk
     - 646.8
     - its target, bits [1:0] ignored
   * - ``commit_meta``
     - in
     - 64
     - clk
     - 646.8
     - the ``pred_meta`` of this ID, unchanged
   * - ``commit_branch``
     - in
     - 1
     - clk
     - 646.8
     - 0: the beat only frees IDs and writes nothing
   * - ``commit_ready``
     - out
     - 1
     - clk
     - 646.8
     - a beat can be accepted (registered)
   * - ``flush_valid``
     - in
     - 1
     - clk
     - 646.8
     - squash everything after ``flush_id`` and ``flush_slot`` (no ready)
   * - ``flush_id``
     - in
     - 6
     - clk
     - 646.8
     - ID of the mispredicted branch
   * - ``flush_slot``
     - in
     - 3
     - clk
     - 646.8
     - its slot
   * - ``flush_taken``
     - in
     - 1
     - clk
     - 646.8
     - its resolved direction, shifted into the history
   * - ``s_axi_awvalid``, ``s_axi_awready`` (out)
     - in
     - 1
     - axi_clk
     - 940.8
     - write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - axi_clk
     - 940.8
     - write byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - axi_clk
     - 940.8
     - ignored
   * - ``s_axi_wvalid``, ``s_axi_wready`` (out)
     - in
     - 1
     - axi_clk
     - 940.8
     - write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - axi_clk
     - 940.8
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - axi_clk
     - 940.8
     - byte strobes
   * - ``s_axi_bvalid`` (out), ``s_axi_bready``
     - out
     - 1
     - axi_clk
     - 940.8
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - axi_clk
     - 940.8
     - OKAY (00) or SLVERR (10)
   * - ``s_axi_arvalid``, ``s_axi_arready`` (out)
     - in
     - 1
     - axi_clk
     - 940.8
     - read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - axi_clk
     - 940.8
     - read byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - axi_clk
     - 940.8
     - ignored
   * - ``s_axi_rvalid`` (out), ``s_axi_rready``
     - out
     - 1
     - axi_clk
     - 940.8
     - read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - axi_clk
     - 940.8
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - axi_clk
     - 940.8
     - OKAY (00) or SLVERR (10)
   * - ``s_axi_phase``
     - out
     - 1
     - clk
     - 470.4
     - 1 in each ``clk`` cycle that ends with an ``axi_clk`` edge, 0 during
       the joint reset (section Resets)
   * - ``droop_alert``
     - out
     - 1
     - none
     - 120 from the sensor pin
     - sensor alert, unregistered, for the core's clock stretcher
   * - ``scan_en``
     - in
     - 1
     - clk (shift)
     - 4000
     - scan shift enable, 0 in functional use. With it high every flop
       shifts and every SRAM clock runs, so both resets are applied after it
       falls before the block is used again
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - clk (shift)
     - 4000
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk
     - 4000 (470.4 in func)
     - chain outputs

The 950 MHz grade (release 1.3) has the same ports, pins and pin order and
the same percentages at a ``clk`` of 1.052 ns and an ``axi_clk`` of
2.104 ns, so its budgets are these:

==========================================  ==============  ==============
ports                                       850 MHz (ps)    950 MHz (ps)
==========================================  ==============  ==============
``rst_n``, ``axi_rst_n`` (max)              1176            1052
fetch in, ``s_axi_phase``, ``scan_out``     470.4           420.8
  in func
fetch and prediction out                    529.2           473.4
execute in                                  588.0           526.0
commit and flush in, ``commit_ready``       646.8           578.6
AXI4-Lite in and out (``axi_clk``)          940.8           841.6
scan ports in shift                         4000            4000
==========================================  ==============  ==============

The low-power grade (release 1.4) has the ports, pins, pin order and 850 MHz
budgets of release 1.2, and in functional mode every port and register
behaves as in release 1.2 in every cycle. Its scan chains are stitched from
its own placement, so their order, lengths and the polarity of each
``scan_out`` come from the release 1.4 netlist. Its macro clock gates are not seen at the ports. In scan
shift both clocks of every macro still run every cycle, and the macro
contents are not kept across a shift, as in release 1.2.

The compact grade (release 1.6) is the low-power grade's netlist in a smaller
outline. Its ports, their edges and their order along each edge are release
1.4's, and in functional mode every port and register behaves as in release
1.4 in every cycle. Its pins lie at new places along each edge, and its scan
chains are stitched from its own placement, so their order, lengths and the
polarity of each ``scan_out`` come from its layout.

The derivative on 64-word register files (release 1.7) keeps release 1.6's
ports, edges and pin order, and every port and register behaves as in
release 1.6 except where the shallower tables show, as the design plan's
section Derivative on 64-word register files (release 1.7) gives them:

* Lookups address 64 words of each table with the indices and tags of that
  section, so which blocks share an entry and which predictions result
  follow from those formulas.
* ``pred_meta`` keeps its layout. Bits 19 and 44 (the top bits of the
  provider and allocation indices) are always 0, and the block ignores them
  on ``commit_meta``.
* The initialisation pass writes words 0 to 63 of all 17 macros. Wherever
  this document gives the pass as words 0 to 127, ending at edge b+129 or in
  cycle d+129, the derivative's pass ends 64 cycles earlier: word k is still
  written at edge b+2+k (d+2+k in a barrier's refill), ``STATUS.init_busy``
  reads 1 until word 63 is written, and ``fetch_ready`` and
  ``commit_ready`` are high from the cycle that edge b+65 begins.

The AXI handshake rows list the ready or valid that the block drives beside
the one it receives. The resets are bounded at one ``clk`` period to the first
synchroniser stage, with no hold requirement. The supplies ``VDD``, ``VSS`` and
``VDD_SNS`` are M9 pins, described in the integration notes.


Lookup and prediction
---------------------

A lookup transfers at an edge where ``fetch_valid`` and ``fetch_ready`` are
both high. ``fetch_ready`` is registered and does not look at ``fetch_valid``.
Fetch may change or withdraw a request that has not transferred.

``fetch_ready`` is high in cycle k exactly when all of these hold:

* the core is out of reset and the initialisation pass is done
* fewer than 63 IDs are outstanding in cycle k
* no predictor barrier is past its request cycle (Predictor barrier).

Outstanding IDs are those from the oldest unretired ID up to the last one
handed out, ``(next - oldest) mod 64``. The count for cycle k includes the
lookups that transferred at the edge ending k-1, and the commit beats that
transferred at the edge ending k-2 or earlier, since a beat is registered
before it frees its IDs. When a flush was accepted in cycle k-1, ``next`` is
taken as ``flush_id + 1``, since the flush frees every later ID, and the
lookup accepted at that same edge does not count. At most 63
may be outstanding. A flush therefore never lowers ``fetch_ready``.

The lookup accepted at the edge ending cycle n takes ID ``next``, and ``next``
steps by one modulo 64. ``next`` is 0 after a core reset or a predictor barrier and ``flush_id + 1``
after a flush. A lookup accepted in the cycle after ``flush_valid`` already
takes ``flush_id + 1``, and ``next`` then continues from ``flush_id + 2``. Its prediction is at the
ports in cycle n+5 with ``pred_valid`` high and ``pred_id`` equal to that ID,
unless a flush reaches the port in one of the cycles n to n+4 or a core reset
intervenes. A stream of one lookup a cycle therefore gives one prediction a
cycle, and flushes only take out the lookups that they drop.

The ``pred_*`` outputs are registered, reset to 0, and keep their last value
while ``pred_valid`` is low. ``pred_slot``, ``pred_taken``, ``pred_target`` and
``pred_meta`` follow the rules in the design plan's sections Lookup pipeline
and Metadata. In short, the prediction describes the first branch known at or
after the fetch offset, and ``pred_target`` is the branch target when taken,
the next slot of the same block when a known branch below slot 7 is not
taken, and the next block otherwise.

Paths and history
~~~~~~~~~~~~~~~~~

Only on-path lookups update the global history (design plan, On-path test and
history). Fetch sets ``fetch_redirect`` on:

* the first lookup after a flush
* the first lookup that follows a prediction whose ``pred_target`` is not the
  next sequential block ``{B+1, 5'b0}`` (a taken branch, or a known branch
  below slot 7 that is not taken).

Lookups after such a prediction and before the redirect are off-path. They
still get a prediction, which fetch discards, and they leave the history
alone. Their IDs are freed by the next commit beat or flush that covers them.


Execute
-------

An execute resolution is one cycle of ``exe_valid``. There is no ready. At
most one resolution arrives a cycle, in any order of IDs, for a branch of an
ID whose prediction was delivered and that is neither committed nor squashed.
Resolutions are ignored while the core is in reset or initialising, and in
the clear cycle of a predictor barrier.

A resolution changes nothing at the ports directly. It may fill the shadow BTB
or write the shadow buffer (design plan, Speculative state), which lookups
see from the search cycle e+3 on, e being the cycle of the resolution at the
port. The block expects one resolution a branch. A second one for the same ID
and slot overwrites the first.

Retire must never send a resolution later than the cycle after the flush for
an ID after ``flush_id``, because the ID may already belong to a new lookup. A
resolution in that next cycle is ignored. For a branch of ``flush_id`` above
``flush_slot`` none may follow the flush cycle at all, because the ID stays
live and the resolution would fill shadow state that outlives the flush.


Commit
------

A beat transfers at an edge where ``commit_valid`` and ``commit_ready`` are
both high. ``commit_ready`` is high whenever the core is out of reset, the
initialisation pass is done and no predictor barrier is in its clear cycle,
so commit sees no other back-pressure.

Retire sends one beat for every retired ID, in program order, whether or not
its block holds a branch. ``commit_meta`` is the ``pred_meta`` of that ID,
unchanged. A beat frees its ID and every older outstanding ID, which also
frees the IDs of lookups that fetch discarded. With ``commit_branch`` at 1 the
beat describes the branch that ended the block (the predicted one, or an
unknown one that caused a flush), and the block writes the main tables from
it (design plan, Commit write set). With ``commit_branch`` at 0 it writes
nothing.

For a beat accepted at the edge ending c, the macros write at the edge ending
c+2. Lookups whose read edge (the edge ending their n+2) is c+3 or later read
the new words.


Flush
-----

A flush is one cycle of ``flush_valid``. There is no ready. It is ignored while
the core is in reset or initialising, and in the clear cycle of a predictor
barrier. ``flush_id`` must name an outstanding ID
whose prediction has already left the block, or the most recently committed
one (63 after a core reset or a predictor barrier, before the first commit
after it), and ``flush_slot`` and
``flush_taken`` give
the slot and resolved direction of the branch that mispredicted.

For a flush at the port in cycle f:

* Every lookup accepted at the edges ending f-4 to f is dropped and gets no
  prediction, so ``pred_valid`` is low in cycles f+1 to f+5 at least.
* ``fetch_ready`` in cycle f+1 follows the reset, the initialisation pass and
  the ID count that the flush leaves (Lookup and prediction). A lookup
  accepted at the edge ending f+1 is kept, takes ID ``flush_id + 1`` and
  counts as the first lookup after the flush. With no lookup in f+1, the next
  one accepted takes ``flush_id + 1``.
* Fetch must see ``flush_valid`` in the same cycle as the block. In cycle f+1
  it may offer only the first lookup of the new path, with
  ``fetch_redirect``, or nothing. The block cannot tell a stale wrong-path
  request from the new path's first lookup.
* At the edge ending f+1, every ID after ``flush_id`` is freed with its
  unretired shadow entries, and so are the unretired entries of ``flush_id``
  above ``flush_slot``.
  The history is restored from the checkpoint of ``flush_id`` with
  ``flush_taken`` shifted in. A lookup reads the history in the cycle after
  its acceptance, so the lookup accepted at the edge ending f+1 hashes with
  the restored history.

The prediction at the ports in cycle f itself is still delivered, and fetch
discards it if its ID is after ``flush_id``.


AXI4-Lite
---------

``axi_clk`` is ``clk`` divided by two inside the block, and its rising edges
are the ``clk`` edges that end a cycle in which ``s_axi_phase`` is 1. The master
must launch and sample ``s_axi_*`` only at those edges, for instance by
running on ``clk`` with ``s_axi_phase`` as its enable. The phase restarts after
a joint reset of both domains (section Resets), so the master must follow
``s_axi_phase`` after every reset rather than keep its own count.

In the rest of this section "edge" means an ``axi_clk`` edge.

* The write address and the write data transfer independently, in either
  order or together. ``s_axi_awready`` is high while the AXI domain is out of
  reset, no write address is held and ``s_axi_bvalid`` is low, and
  ``s_axi_wready`` likewise for write data.
* The write takes effect at the first edge that ends a cycle in which both the
  address and the data are held, which is one edge after the later of the two
  handshakes. ``s_axi_bvalid`` rises at that edge with ``s_axi_bresp``. No new
  address or data is taken until the response has transferred, so one write
  is in progress at a time.
* A read is in progress from the edge at which its address transfers until
  the edge at which its data transfers, and ``s_axi_arready`` is high while the
  AXI domain is out of reset and no read is in progress. One edge after the
  address transfers, the register is read as it stands in the ``clk`` cycle
  that ends with that edge, and ``s_axi_rvalid`` rises with ``s_axi_rdata`` and
  ``s_axi_rresp``. ``s_axi_rvalid`` falls at the edge at which the data
  transfers.
* Address bits [1:0] are ignored. Word addresses above 0x020 are unmapped. A
  read there returns SLVERR with data 0, and a write there returns SLVERR and
  has no effect. ``awprot`` and ``arprot`` are ignored.
* A write updates only the fields in byte lanes whose ``s_axi_wstrb`` bit is
  set. A write to a read-only register returns OKAY and has no effect.
* ``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` reset to 0 and keep
  their last value.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 14 56

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4250_5501
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0003
     - [0] predict_en, [1] shadow_en, [2] barrier (release 1.1: write 1 to
       request a predictor barrier, reads 0), [3] base_only (release 1.2),
       all in byte lane 0
   * - 0x008
     - STATUS
     - RO, [31] W1C
     - 0x0000_0002 in core reset
     - [0] init_busy, [1] core_reset, [2] barrier_busy (release 1.1),
       [13:8] outstanding IDs, [21:16] shadow
       buffer entries in use, [28:24] shadow BTB entries in use, [31]
       alert_seen (set by the alert, cleared by writing 1 in byte lane 3)
   * - 0x00C
     - TRIM
     - RW
     - 0x0000_0080
     - [7:0] sensor trim (byte lane 0)
   * - 0x010
     - LOOKUPS
     - RO
     - 0
     - accepted lookups
   * - 0x014
     - TAKEN
     - RO
     - 0
     - predictions delivered with ``pred_taken``
   * - 0x018
     - COMMITS
     - RO
     - 0
     - accepted beats with ``commit_branch``
   * - 0x01C
     - FLUSHES
     - RO
     - 0
     - flushes at the port outside a core reset and the initialisation pass
       (a flush in the clear cycle of a predictor barrier is counted,
       although it has no effect)
   * - 0x020
     - ALERTS
     - RO
     - 0
     - rising edges of the sensor alert

The counters are 32 bits and wrap. Each counts an event at the ``clk`` edge
that ends the event's cycle, ``TAKEN`` at the edge that ends the delivery
cycle. They, ``STATUS`` and the alert edge detector live in the ``clk`` domain
and are reset by the core reset. While the core is in reset, ``STATUS`` reads
0x0000_0002 and the counters read 0.

``CTRL`` and ``TRIM`` live in the AXI domain. ``predict_en`` at 0 makes every
prediction not taken at slot 7 with no known branch. ``shadow_en`` at 0 stops
the shadow searches and the shadow writes at execute. ``base_only`` at 1
makes every lookup miss in the four tagged tables (section Base-table mode).
A new value acts on every lookup whose n+4 (``predict_en``), n+2
(``shadow_en``) or n+3 (``base_only``) cycle follows the edge at which the
write takes effect, and on every resolution whose e+1 cycle follows it. A
write of ``CTRL`` with ``s_axi_wstrb[0]`` set writes all three fields, so
software that changes one of them writes the others as it read them. The sensor compares against a new ``TRIM`` from
the next ``clk`` edge on.


Predictor barrier
~~~~~~~~~~~~~~~~~

Release 1.1 adds a predictor barrier, by which software clears every piece of
trained state without a core reset, for instance when the core changes
security domain. It is requested by a write of 1 to ``CTRL[2]`` with
``s_axi_wstrb[0]`` set. The same write updates ``predict_en`` and
``shadow_en`` from its bits [1:0] as any other write of ``CTRL`` does, and a
write with bit 2 at 0 starts nothing. The barrier is over when
``STATUS.barrier_busy`` reads 0 again. It adds no port.

When the barrier ends, no prediction depends on anything trained before the
request. The 17 macros hold zero, and the global history, the checkpoints, the
per-ID records, the shadow BTB, the shadow buffer, the ID pointers and the
prediction registers hold their reset values. Every commit beat of an on-path
ID that was outstanding at the request writes the main tables before they are
cleared. The counters, ``STATUS.alert_seen``, ``CTRL``, ``TRIM``, the sensor
and the clock divider are not touched.

Let the write take effect at the ``axi_clk`` edge that ends ``clk`` cycle r.
The barrier then runs in four phases, counted in ``clk`` cycles:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - phase
     - cycles
     - what happens
   * - request
     - r+1
     - The request is taken. ``fetch_ready`` may still be high, so a lookup
       can transfer at the edge ending r+1, the last one before the barrier.
   * - drain
     - r+2 to d
     - ``fetch_ready`` is low. Commit beats, flushes and resolutions are
       accepted as usual, and lookups accepted before r+2 deliver their
       predictions or are dropped by a flush. Cycle d is the first cycle
       from r+2 on in which no lookup is in the pipeline (none accepted at
       the edges ending d-5 to d-1 and not dropped by a flush) and the
       youngest on-path ID is no longer outstanding.
   * - clear
     - d+1
     - ``fetch_ready`` and ``commit_ready`` are low, and a flush or a
       resolution at the port is ignored. At the edge ending d+1 every
       ``clk`` register of the predictor takes its reset value, as it does in
       a core reset.
   * - refill
     - d+2 to d+129
     - The initialisation pass writes zero, with a full mask, to word k of all
       17 macros at the edge ending d+2+k, for k from 0 to 127.
       ``STATUS.init_busy`` reads 1 until word 127 is written.

An ID is on-path when its lookup was on the predicted path (``pred_meta`` bit
60, design plan, On-path test and history). The drain waits for the youngest
on-path ID to be freed. That is the ID of the last prediction delivered with
bit 60 set, or the ``flush_id`` of a later accepted flush (a flush wins over a
prediction in the same cycle). It is freed when it is no longer between
``oldest`` and ``next``, by its own commit beat or a later one. Both pointers
and the youngest ID are registered, so a beat accepted at the edge ending c is
seen from c+2 and a flush at the port in cycle f from f+1. The IDs still
outstanding in cycle d belong to lookups that fetch discarded after a
prediction that left the sequential path. Retire sends no beat for them
(section Commit), and the clear frees them. A beat for such an ID that
transfers before the request only frees it early. One that transfers after the
request is not allowed, because after the clear its ID names nothing.

``fetch_ready`` and ``commit_ready`` are high again from cycle d+130, so the
first lookup after the barrier can transfer at the edge ending d+130. It is
on-path, as the first lookup after a reset is, takes ID 0 and hashes with a
zero history. ``STATUS.barrier_busy`` reads 1 in cycles r+2 to d+129, so a
read whose address transfers at or after the edge at which the write takes
effect sees it set until the barrier is over. With no lookup in the pipeline
and no on-path ID outstanding in r+2, d is r+2 and the barrier takes 132
cycles, from the write's edge to the first edge at which a lookup can
transfer again. A lookup accepted at the edge ending r+1 leaves the pipeline
after its prediction in r+6, so d is then at least r+7.

The last commit beat of the drain, accepted at the edge ending c, writes the
macros at the edge ending c+2. Its ID is still outstanding in c+1 and no
longer from c+2, so d is at least c+2, and its write lands no later than the
edge ending d, one edge before the clear. ``pred_*`` outputs read 0 after the
clear until the next prediction.

In the clear cycle ``STATUS`` reads ``barrier_busy`` 1, ``core_reset`` 0,
``init_busy`` as in the last cycle of the drain (1 only when the
initialisation pass was still running in cycle d), and the outstanding and
shadow counts that the drain left. For a request made during the pass, d is
r+2 and the clear falls in r+3, a cycle that no read samples, since reads
sample the cycles that end with an ``axi_clk`` edge (r, r+2, r+4 and so on).
A request in the last cycle of the pass has a drain after the pass and reads
``init_busy`` 0 there. In
the refill it reads ``barrier_busy`` 1, ``init_busy`` 1 and zero counts.
``STATUS.core_reset`` follows the core reset alone.

A request meets other events as follows.

* A second request is ignored when ``STATUS.barrier_busy`` reads 1 in its
  request cycle r+1, in any phase. Every table write between the two requests
  lands before the clear and nothing is trained after it, so the running
  barrier serves both. Two writes take effect at least 6 ``clk`` cycles
  apart, so a second request never meets the request cycle of the first.
* A request whose cycle r+1 falls while the core reset acts is dropped, and is
  not taken after the reset. The reset clears the same state.
* A core reset in any phase ends the barrier. From the cycle in which the
  reset acts, the block behaves exactly as in section Core reset alone, and
  ``STATUS.barrier_busy`` reads 0 after the reset.
* An AXI reset in any phase leaves the barrier running to its end. A write
  that has taken effect starts the barrier even if an AXI reset follows at
  the next edge, and a write that the AXI reset drops starts nothing.
  ``CTRL`` returns to its reset value as usual.
* A request during the initialisation pass that follows a core reset runs as
  usual: nothing is outstanding, so d is r+2 and the pass starts again from
  word 0 at the edge ending r+4.
* Writes of ``predict_en`` and ``shadow_en`` during a barrier act as in
  section Registers. They are not changed by the barrier.
* ``LOOKUPS``, ``TAKEN``, ``COMMITS`` and ``ALERTS`` count as usual through
  the barrier. ``FLUSHES`` counts a flush at the port in the clear cycle,
  although the clear leaves nothing for it to free.

Base-table mode
~~~~~~~~~~~~~~~

Release 1.2 adds ``CTRL[3]``, ``base_only``, which resets to 0, so that
``CTRL`` still resets to 0x3 and software written for release 1.1, which
writes bit 3 as 0, keeps the tagged tables in use. ``CTRL[31:4]`` reads 0 and ignores writes, as
``CTRL[31:3]`` did in release 1.1, so read-modify-write software writes bit 3
as 0 there, and a write of 1 to bit 3 that reads back as 1 tells software that
the mode is present. At 1 every lookup sees no
tag hit in any of the four tagged tables. Its direction and its metadata are
exactly those of a lookup that missed in all four tables with the same macro
words, history and shadow state: the provider and the alternate are the base
table, the direction is the base counter (from the shadow buffer where the
lookup's search in n+2 found that counter, with ``shadow_en`` as it stood in
n+2), and the allocation table is the
lowest tagged table whose entry at the slot has useful bits 0, or none. The
main BTB, the shadow BTB, the on-path test and the history work as usual.

Commit beats train the tables from their metadata as always, so a branch
that mispredicts under ``base_only`` still allocates in a tagged table, and
the tagged tables keep their contents. Clearing ``base_only`` brings them back
with what they learnt meanwhile. ``base_only`` reads back at ``CTRL[3]``.

Let the write take effect at the ``axi_clk`` edge that ends ``clk`` cycle w.
A lookup whose cycle n+3 is w or earlier compares its tags with the old
value, and a lookup whose cycle n+3 is w+1 or later with the new one. In a
stream of one lookup a cycle, the lookup accepted at the edge ending w-2 is
the first one that the write affects. ``base_only`` meets other events as
follows.

* A predictor barrier does not change ``base_only``. A write of ``CTRL`` with
  bits 2 and 3 set requests the barrier and sets ``base_only`` at the same
  edge, and the first lookup after the barrier misses in the tagged tables. A
  write during any phase of the barrier acts as written, and the lookups of
  the drain use the value that stands in their cycle n+3.
* During the initialisation pass, after a core reset or in a barrier's
  refill, no lookup transfers. A write then acts on the first lookup after
  the pass.
* A core reset leaves ``base_only`` as it is, with the rest of ``CTRL``.
* An AXI reset returns ``base_only`` to 0 at edge A+2 (section AXI reset
  alone), so a lookup whose cycle n+3 follows that edge uses the tagged tables
  again. A write that the AXI reset drops has no effect.
* With ``predict_en`` at 0 every prediction is not taken at slot 7, whatever
  ``base_only`` is, and the metadata follow the base-table mode as above.
  With ``shadow_en`` at 0 the base counter comes from the macro alone.


Resets
------

Each reset passes two flops of its own domain. Its effect starts and ends at
fixed edges after it is sampled, and the ports of that domain accept nothing
while it acts. Each reset must be held low for at least 4 ``clk`` cycles, and
the power-on reset asserts both together, so that the divider starts from a
known phase.

Core reset alone
~~~~~~~~~~~~~~~~

* Let edge a be the first ``clk`` edge that samples ``rst_n`` low. The core
  reset acts from the cycle that edge a+1 begins. ``fetch_ready`` and
  ``commit_ready`` are low from then on, resolutions and flushes are ignored,
  and after edge a+2 every ``clk`` register holds its reset value (history,
  IDs, records, shadow structures, prediction registers, counters,
  ``alert_seen``). The clock divider and its synchroniser are the exception:
  they keep running, so ``s_axi_phase`` goes on alternating.
* Lookups accepted at edges a-2 to a+1 get no prediction. The prediction at
  the ports in the cycle that edge a+1 begins is still delivered.
* A commit beat accepted at edge a or earlier still writes the macros, at edge
  a+2 at the latest, and a beat accepted at edge a+1 writes nothing. The
  macros otherwise keep their contents until the initialisation pass.
* The AXI port keeps working, and ``CTRL`` and ``TRIM`` keep their values.
  What ``STATUS`` and the counters read meanwhile is in section Registers.
* Let edge b be the first edge that samples ``rst_n`` high. The cycle that edge
  b+1 begins is the first out of reset. The initialisation pass writes zero,
  with a full mask, to word k of all 17 macros at edge b+2+k for k from 0 to
  127, and ``STATUS.init_busy`` reads 1 until word 127 is written.
* ``fetch_ready`` and ``commit_ready`` are high from the cycle that edge b+129
  begins, so the first lookup or beat can transfer at edge b+130. Flushes and
  resolutions are accepted from that cycle too.

AXI reset alone
~~~~~~~~~~~~~~~

* Let edge A be the first ``axi_clk`` edge that samples ``axi_rst_n`` low. The
  AXI reset acts from the ``axi_clk`` cycle that edge A+1 begins.
  ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
  ``s_axi_rvalid`` are low from that cycle on. At edge A+2 a held address or
  data is dropped and ``CTRL`` and ``TRIM`` return to 0x3 and 0x80.
* The core keeps predicting, with ``predict_en`` and ``shadow_en`` at 1,
  ``base_only`` at 0 and the sensor trim at 0x80. The ``clk``-domain counters and ``STATUS`` are not
  affected, and ``axi_clk`` keeps running.
* Let edge B be the first ``axi_clk`` edge that samples ``axi_rst_n`` high. The
  ``axi_clk`` cycle that edge B+1 begins is the first out of reset, and the
  three ready outputs are high in it, so an access can transfer at edge B+2.

Both resets
~~~~~~~~~~~

Each reset is seen by the divider through a two-flop synchroniser on
``clk``, ``rst_n`` through the core's own and ``axi_rst_n`` through one of the
divider's. While both are seen asserted together, ``s_axi_phase`` reads 0 and
``axi_clk`` rises at every ``clk`` edge, so the AXI rules above count ``clk``
edges. In the first cycle in which either reset is no longer seen,
``s_axi_phase`` is 0 and the cycle ends without an ``axi_clk`` edge. From then
on ``s_axi_phase`` alternates, 1 in every second cycle. The two resets may be
released in either order, and each then follows the rules above. One reset
alone leaves the divider running. The master must not offer a transfer while
``axi_rst_n`` is asserted, because the ``axi_clk`` edges of a joint reset are
not marked by ``s_axi_phase``.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A lookup reads a macro word at the edge at which a commit writes it
     - The lookup reads the old word. If the commit retired a shadow entry for
       that word, the lookup still finds it, since the entry is freed at the
       same edge. Lookups reading at later edges get the new word.
   * - A lookup searches a shadow key in the cycle in which a resolution writes it
     - The search sees the state before the write. Lookups whose search cycle
       is e+3 or later see the write.
   * - An execute resolution and a flush in the same cycle
     - A resolution that the flush squashes (ID after ``flush_id``, or
       ``flush_id`` with a slot above ``flush_slot``) is ignored. Others
       proceed.
   * - A resolution one cycle before a flush
     - Ignored if the flush squashes it.
   * - A resolution one cycle after a flush, for an ID after ``flush_id``
     - Ignored, because the ID is no longer live. Retire must not send one
       later than that, and none at all after the flush cycle for a branch of
       ``flush_id`` above ``flush_slot`` (Execute).
   * - A resolution two or more cycles before a flush that squashes it
     - It is written, and the flush frees it at the edge ending f+1.
   * - A commit and a flush naming the same ID in one cycle
     - Both apply. The commit frees IDs up to ``commit_id`` and marks their
       shadow entries retired, and its writes land at the edge ending c+2.
       The flush frees every ID after it and the unretired entries of that ID
       above ``flush_slot``. An entry that both touch is freed. No ID is
       outstanding afterwards.
   * - A flush naming the last committed ID while 63 IDs are outstanding
     - All 63 IDs and their unretired shadow entries are freed, ``next``
       becomes ``flush_id + 1``, and the history is the checkpoint of
       ``flush_id`` with ``flush_taken`` shifted in. ``fetch_ready`` is high
       in f+1, and a lookup accepted at the edge ending f+1 takes
       ``flush_id + 1``.
   * - A lookup with ``fetch_redirect`` offered in the cycle after
       ``flush_valid``
     - It is accepted when fewer than 63 IDs remain outstanding after the
       flush. It takes ID ``flush_id + 1``, hashes with the restored history
       and starts the new path. A lookup accepted at the edge ending f itself
       is dropped, and fetch offers it again only if it belongs to the new
       path.
   * - A lookup accepted at the edge ending f+1, whose ID the flush frees at
       that edge
     - The lookup keeps its ID. The free applies to the IDs handed out before
       the flush, and the new ID is live from its record write at n+4.
   * - Flushes in consecutive cycles f and f+1
     - Each applies in turn. The second drops the lookup accepted at the edge
       ending f+1, and the lookup accepted at the edge ending f+2 takes the
       second ``flush_id + 1``. The second flush must name an ID that the
       first left outstanding, or the last committed one.
   * - A resolution after the flush cycle for a branch of ``flush_id`` above
       ``flush_slot``
     - Not allowed (Execute). The block cannot tell it from a branch below
       the flushed slot and would write it.
   * - ``STATUS`` read in the cycle after a flush
     - The outstanding count reads the registered pointers, so in f+1 it
       still counts the IDs that the flush frees at the end of that cycle.
   * - A lookup and a commit beat transferring at one edge
     - Both count, the lookup from the next cycle and the beat from the cycle
       after. ``fetch_ready`` therefore falls in exactly the cycle in which 63
       are reached, and a beat at that edge raises it again one cycle
       later.
   * - A resolution in the cycle before the commit beat of its ID
     - The shadow entry is written as retired and freed one edge later,
       together with the commit's macro write.
   * - A resolution in the same cycle as, or after, the commit of its ID
     - Ignored.
   * - A resolution for an ID that is not live
     - Ignored.
   * - A resolution that finds its shadow structure full
     - The youngest unretired entry is replaced if it is younger than the
       resolution in program order (by ID, and within one ID the higher slot
       is younger). Otherwise the resolution is dropped, and lookups fall back
       to the main tables for that branch.
   * - A resolution whose key is held by an older unretired entry
     - Dropped. The older entry is kept.
   * - A shadow write and a free of the same entry at one edge (a victim that
       a flush frees, or a retired entry overwritten at the edge that frees it)
     - The write wins, and the entry holds the new resolution.
   * - A lookup dropped by a flush or by the first cycle of a core reset
       while its macro read is due
     - The macros are still read at the edge ending n+2; the data is not
       used.
   * - A flush or a resolution during the initialisation pass
     - Ignored. Lookups and beats cannot transfer, since both readies are low.
   * - A write that takes effect at the edge at which a read samples the same
       register
     - The read returns the old value. Two writes cannot meet, since one write
       is in progress at a time.
   * - The write address and write data of one write
     - The order is free.
   * - A sensor alert and a write of 1 to ``STATUS[31]``
     - ``alert_seen`` is set at every ``clk`` edge that ends a cycle with the
       alert high. The write clears it at the ``clk`` edge after the write's
       own edge, unless the alert is high in the cycle that ``clk`` edge ends.
   * - Resolutions for different IDs, and commit beats against resolutions of
       other IDs
     - The order is free.
   * - A lookup offered in cycle r+1 of a barrier
     - It transfers if ``fetch_ready`` is high, and is the last lookup before
       the barrier. Its ID counts as outstanding in the drain.
   * - A flush during the drain of a barrier
     - It applies as usual. Its ``flush_id`` becomes the youngest on-path ID,
       so the drain can end in the cycle after the flush when ``flush_id`` was
       the most recently committed ID, or two cycles after the beat of
       ``flush_id`` otherwise.
   * - A resolution during the drain of a barrier
     - It applies as usual. What it writes is cleared at the end of d+1.
   * - A flush or a resolution in the clear cycle or the refill of a barrier
     - Ignored.
   * - A barrier request and a write of ``predict_en`` or ``shadow_en``
     - A write of ``CTRL`` with bit 2 set does both. The enables act as
       written, in every phase of the barrier.
   * - A write of ``base_only`` and a lookup in its compare cycle n+3
     - A lookup whose n+3 is the cycle that the write's edge ends uses the old
       value. The next one uses the new value.
   * - A write of ``base_only`` and a commit beat of a lookup made before it
     - The beat trains the tables from its own metadata, formed with the
       value that its lookup saw.
   * - A write of ``base_only`` and a barrier request in one write
     - Both act at the same edge. The barrier clears the tables and
       ``base_only`` stays as written.
   * - ``CTRL`` read at the edge at which a write of ``base_only`` takes effect
     - The read returns the old value, as for any register.
