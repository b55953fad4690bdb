elaeagnus-bpu design plan
=========================

elaeagnus-bpu is the retire-gated branch predictor of our server core. The top
module ``bpu`` is one flat ASAP7 block of about 45,000 synthesized standard
cells, 17 ``fakeregfile_128x64`` SRAM macros and one droop sensor macro,
clocked at 850 MHz (1.176 ns) at SS, 0.63 V and 100 C. It accepts one fetch
address a cycle and returns one prediction for its 32-byte fetch block five
cycles later.

The main tables live in the SRAMs and are written only when a branch retires,
from metadata that travelled with the branch. Everything speculative (global
history, per-branch records, a shadow BTB and a shadow buffer of counter
updates) lives in flops and is squashed by a flush, so wrong-path execution
never trains state that outlives it.

The ports, the protocols, the registers and the outcome of every collision
between requests are specified in the elaeagnus-bpu interface document. This
plan covers what stands behind them.


Function
--------

Each lookup carries a 48-bit fetch address. Bits [47:5] are the block address
``B`` (43 bits), bits [4:2] the fetch offset and bits [1:0] are ignored. The
block holds eight 4-byte slots.

A lookup reads every main table and both shadow structures in parallel. The
prediction describes exactly one branch: the first branch known to the BTB or
the shadow BTB at or after the fetch offset, taken or not. With no known
branch the prediction is not taken at slot 7. The prediction carries the next
fetch address, a 6-bit ID and 64 bits of metadata. One ID and one metadata
record therefore belong to exactly one branch.

We use these tables:

* a TAGE direction predictor, made of a bimodal base table and four tagged
  tables T1 to T4 indexed with 5, 12, 27 and 64 bits of folded global history
* a BTB of 256 sets by 4 ways
* a 16-entry fully associative shadow BTB, filled at execute
* a shadow buffer of 40 speculative counter updates (``SHADOW_DEPTH``),
  filled at execute
* a per-ID record of 64 entries holding the history checkpoint and the part
  of the metadata that execute reads

Retirement sends one commit beat for every retired ID. The beat returns the
metadata, so each main-table write is formed without reading the tables.


Tables and encodings
--------------------

Hashing
~~~~~~~

``H[63:0]`` is the speculative global history with ``H[0]`` the newest
outcome. ``fold(L, W)`` cuts ``H[L-1:0]`` into W-bit chunks (chunk k is
``H[kW+W-1:kW]``, the last one padded with zeros) and XORs the chunks.
History lengths are L1 = 5, L2 = 12, L3 = 27 and L4 = 64.

=================  ================================================================
value              definition
=================  ================================================================
tagged index       ``idx_t = B[6:0] ^ B[13:7] ^ fold(L_t, 7)`` (7 bits)
tagged tag         ``tag_t = B[8:0] ^ B[17:9] ^ fold(L_t, 9) ^ {fold(L_t, 8), 1'b0}``
base index         ``bidx = B[8:0]``
BTB set            ``set = B[7:0]``
BTB tag            ``btag = B[20:8] ^ B[33:21] ^ {4'b0, B[42:34]}`` (13 bits)
=================  ================================================================

Tagged tables
~~~~~~~~~~~~~

Each tagged table is two macros read at the same word ``idx_t``. The ``lo``
macro holds slots 0 to 3 and the ``hi`` macro slots 4 to 7, so a lookup gets
one 14-bit entry per slot. Slot ``s`` is entry ``j = s[1:0]`` at word bits
[14j+13:14j]. Bits [63:56] are never written (mask 0) and their read data is
ignored.

=========  ==========================================
bits       field
=========  ==========================================
[13:5]     tag (9 bits)
[4:2]      counter (3 bits, taken when at least 4)
[1:0]      useful (2 bits)
=========  ==========================================

Base table
~~~~~~~~~~

One macro holds 2-bit counters (taken when at least 2) for 8 slots of 4
blocks a word. The word is ``bidx[8:2]``, and the counter of slot ``s`` lies
at bits [2p+1:2p] with ``p = 8 * bidx[1:0] + s``.

BTB
~~~

Way ``w`` lives in macro ``btb{w}_lo`` for ``set[7] = 0`` and ``btb{w}_hi``
for ``set[7] = 1``, at word ``set[6:0]``. Only the addressed half of each way
is read.

=========  ============================================
bits       field
=========  ============================================
[63]       valid
[62]       conditional
[61:59]    slot
[58:46]    ``btag``
[45:0]     target[47:2]
=========  ============================================

A way hits when it is valid, its tag equals ``btag`` and its slot is at or
after the fetch offset. The main winner is the hit with the lowest slot, ties
going to the lowest way. The victim way is the lowest invalid way, else
``btag[1:0]``, whether or not a way hits at another slot.

Macros
~~~~~~

All 17 macros are instances of ``bpu_sram_128x64`` directly in ``bpu``:
``u_sram_tage1_lo`` to ``u_sram_tage4_hi``, ``u_sram_base`` and
``u_sram_btb0_lo`` to ``u_sram_btb3_hi``. Both macro clocks are ``clk`` up to
release 1.3, and gated copies of it in release 1.4 (section Low-power grade
(release 1.4)). A read
is synchronous and its data holds while ``ren_in`` is low. A write is masked
(``mem = (mem & ~wmask) | (wdata & wmask)``). A read and a write of one word at
one edge return the old word. We wrote the behavioural model of the macro
ourselves, because the kit ships none with matching pins.

Each lookup reads 13 words at the edge ending its n+2: both halves of the four
tagged tables, the base table and the four BTB macros of the addressed half.
The read happens even when a flush or a core reset at that edge drops the
lookup, and no other read is made. The testbench checks every macro read and
every macro write against the reference model at its edge.

Metadata
~~~~~~~~

The 64 bits of ``pred_meta`` travel with the branch and return unchanged as
``commit_meta``. When no branch is known, every field describes slot 7. The
commit write set does not use bits [7], [9] and [63:56], which are there for
the core.

=========  ====================================================================
bits       field
=========  ====================================================================
[2:0]      slot (equal to ``pred_slot``)
[3]        known: a branch is known at the slot (main BTB or shadow BTB)
[4]        main_hit: the main BTB hits at the predicted slot, whether or not
           the shadow BTB also does
[6:5]      way: the main winner's way when main_hit, else the victim way
[7]        shadow_btb: the predicted branch came from the shadow BTB
[8]        taken (equal to ``pred_taken``)
[9]        conditional (0 when not known)
[12:10]    provider table (0 for the base table, 1 to 4)
[19:13]    provider index (0 for the base table)
[28:20]    provider tag (0 for the base table)
[31:29]    provider counter as used (a base counter sits in [30:29])
[33:32]    provider useful bits (0 for the base table)
[34]       alternate prediction
[37:35]    allocation table (0 for none)
[44:38]    allocation index (0 for none)
[53:45]    allocation tag (0 for none)
[55:54]    base counter as used at the slot
[56]       shadow_ctr: the provider counter came from the shadow buffer
[59:57]    fetch offset of the lookup
[60]       on-path flag of the lookup
[63:61]    alternate table
=========  ====================================================================


Lookup pipeline
---------------

Cycle ``n`` is the cycle whose ending edge accepts the lookup. The lookup
takes ID ``next`` at that edge and its prediction is at the ports in cycle
``n+5``, the fetch unit's bubble budget.

=======  =======================================================================
cycle    work
=======  =======================================================================
n        port to the accept register (address, redirect flag, ID)
n+1      ``idx_t`` and ``tag_t`` for T1 to T4 from ``H`` as it stands in n+1,
         ``bidx``, ``set`` and ``btag``, into index registers replicated beside
         each macro group
n+2      index registers to the read pins of the 8 tagged macros, the base and
         the 4 BTB macros of the addressed half, and the shadow BTB and shadow
         buffer searched with their results registered
n+3      macro read data to tag compares, per-slot provider, alternate and
         allocation choice, shadow counter override and BTB way hits, with the
         results registered beside the macro channels
n+4      first known branch, direction, target, metadata, on-path test,
         history update, checkpoint and record write, output registers
n+5      prediction at the ports
=======  =======================================================================

Per slot, the provider is the highest tagged table whose tag matches, else the
base table. With ``CTRL.base_only`` at 1 (release 1.2) no tag matches. The alternate is the next lower matching table, else the base
table. The allocation candidate is the lowest table above the provider whose
entry at that slot has useful bits 0, or none. A counter found in the shadow
buffer for the same table, index and slot replaces the macro's counter.

At n+4 the main BTB winner and the shadow BTB winner compete. The lower slot
wins, and the shadow BTB wins a tie. The prediction is taken when a branch is
known and either it is unconditional or its direction counter says taken.
``pred_target`` is the branch target when taken, ``{B, s+1, 2'b00}`` when a
branch is known at slot ``s`` below 7 and not taken, and ``{B+1, 5'b0}``
otherwise. With ``CTRL.predict_en`` at 0 no branch is known and every
prediction is not taken at slot 7, and in its metadata main_hit and
shadow_btb are 0 and way is the victim way.

On-path test and history
~~~~~~~~~~~~~~~~~~~~~~~~

Only on-path lookups update the history. The test keeps a mode (START, EXPECT
or WAIT) and an expected address ``N[47:2]``. At n+4 a lookup is on-path when
it carries ``fetch_redirect``, when the mode is START, or when the mode is
EXPECT and its address bits [47:2] equal ``N``.

* An on-path lookup shifts its taken bit into ``H``. If its next address is
  the next sequential block the mode becomes EXPECT with ``N`` set to that
  address. Otherwise the mode becomes WAIT, and lookups stay off-path until one
  arrives with ``fetch_redirect``.
* An off-path lookup leaves ``H`` alone. It turns EXPECT into WAIT and leaves
  the other modes unchanged.
* Reset sets START and ``H = 0``. A flush sets WAIT.

Every lookup, on-path or not, writes its checkpoint with ``H`` as it stands in
n+4, before its own bit, so the checkpoint holds every older prediction.

Stage budgets
~~~~~~~~~~~~~

Every register-to-register stage works against the same fixed terms. The
flop figures are SDFHx1 (RVT) at SS with a 20 ps clock slew and about 4 fF of
load. The macro figures come from its abstract, typical-only view, so they
and the stages that use them are estimates.

==============================================  ========
fixed term                                      ps
==============================================  ========
period                                          1176
setup uncertainty                               35
clock OCV, 5% of 350 ps at launch and capture   35
flop clock to QN, 100 ps plus 5%                105
flop setup                                      40
macro clock to read data, 218 ps plus 10%       240
macro address setup, 50 ps plus 10%             55
macro clock pin ahead of the flops              50
==============================================  ========

==========  =====================================================  =========
stage       path                                                   left (ps)
==========  =====================================================  =========
n+1         accept and history registers to index registers        961
n+2         index registers to macro read pins (estimate)          896
n+2         index registers to shadow search results               961
n+3         macro read data to per-slot result registers           876
            (estimate)
n+4         result registers to output, history and record         961
c+1         commit register to write registers                     961
c+2         write registers to macro write pins (estimate)         896
e1, e2      execute registers through record read and key match    961
==========  =====================================================  =========

"Left" is what remains for logic and wire after the fixed terms, at late
derate. Stage n+3 gains 50 ps and stages n+2 and c+2 lose 50 ps because the
macro clock pins are reached 50 ps ahead of the flops. The same advance covers
most of the macro's 50 ps hold requirement, which would otherwise take about
five hold buffers on each macro input. Stage n+2 is mostly wire (one copy of
the index registers may drive the six macros of a channel, 100.8 um tall), and
stage n+3 holds about six gate levels after the macro, so neither binds. The
port stages are in the section on port budgets.


Speculative state
-----------------

Per-ID records
~~~~~~~~~~~~~~

There are 64 records, one per ID. They serve the execute port, which carries
no metadata, and flush recovery, so each keeps only what is read back:

* the history checkpoint without its oldest bit (63 bits), since a restore
  shifts one new bit in
* the 19 metadata bits that execute reads: known, slot, provider table,
  provider index, provider counter and base counter
* a live bit and a written bit.

That is 5,248 record flops and 128 flags. The rest of the metadata comes back
with the commit beat. A record is written at the end of n+4 through a clock
gate of its own, and its live bit is set at the same edge. The live bit is
cleared when a commit or a flush frees the ID. The written bit is cleared only
by the core reset or the clear of a predictor barrier, and a flush that names
an ID with no record since then
restores a zero history, as the reset left it.

Age is measured from the allocation pointer. An ID ``x`` is older than ``y``
when ``(next - 1 - x) mod 64`` is larger than ``(next - 1 - y) mod 64``, with
``next`` as it stands in that cycle.

Shadow BTB
~~~~~~~~~~

Sixteen entries of valid, retired, ID, ``B``, slot, conditional and
target[47:2]. A lookup's search in n+2 hits an entry with its block address
and a slot at or after the fetch offset, retired entries included. The winner
is the lowest slot. With ``CTRL.shadow_en`` at 0 the search never hits.

An execute resolution fills it when the branch was taken and the prediction of
its ID did not know a branch at that slot. The key is ``(B, slot)``.

Shadow buffer
~~~~~~~~~~~~~

``SHADOW_DEPTH`` (40) entries of valid, retired, ID, table, index (9 bits),
slot and counter. A lookup's search in n+2 looks for each table and slot
(40 keys) at the lookup's own index (``bidx`` for the base table). Each key has
at most one entry, so the result is a found bit and a counter per key.

An execute resolution writes it when the branch is conditional and was the
predicted branch of its ID (metadata known, at the same slot). It records the
provider table, the provider index (``B[8:0]`` for the base table), the slot
and the provider counter moved one step toward the outcome (2 bits for the
base table, 3 bits otherwise). The key is ``(table, index, slot)``.

Replacement
~~~~~~~~~~~

Both shadow structures keep at most one entry per key and use the same rules
when a resolution arrives:

* When an entry with the key exists, an unretired entry older than the new
  resolution is kept and the resolution is dropped. A younger entry, an entry
  of the same ID or a retired entry is overwritten.
* With no key match, the lowest-numbered free entry is taken.
* With no key match and no free entry, the youngest unretired entry is
  replaced when it is younger than the resolution. Otherwise the resolution is
  dropped. Retired entries count as the oldest.

Age is program order: by ID, and within one ID by slot, the higher slot
younger. A taken branch ends its fetch block, so a resolution at a later slot
of the same ID is on the wrong path.

The youngest unretired entry comes from a registered table of pairwise age
bits, one bit for each pair of entries (120 in the shadow BTB, 780 in the
shadow buffer). A write refreshes the bits of the entry it writes. Two
unretired entries keep their order while both are valid, because their IDs
stay inside the window of outstanding IDs, so no other update is needed, and
the write cycle compares each entry only with the new resolution.

An older entry survives every flush that a younger one survives, so keeping
the older one is retire-safe, and a lookup finds one entry per key with no age
search. A dropped resolution only means that lookups fall back to the main
tables for that branch.

Visibility
~~~~~~~~~~

A shadow write at the edge ending e+2 is seen by lookups whose search cycle
(n+2) is e+3 or later. The commit of an ID marks its shadow entries retired.
A retired entry still serves lookups and is skipped by flushes, and it is
freed at the edge where the macro write of that commit lands. A lookup whose
read edge is that same edge reads the old word and still finds the entry, and
from the next edge on it reads the new word. No lookup therefore sees neither.


Execute pipeline
----------------

======  ========================================================================
cycle   work
======  ========================================================================
e       resolution at the port, registered at the edge ending e (ignored
        during reset and the initialisation pass)
e+1     record read (live bit, metadata) and the fill and write candidates,
        dropped when the ID is not live or a flush registered at the edge
        ending e squashes it
e+2     dropped again when a flush registered at the edge ending e+1 squashes
        it or the ID is no longer live, then key match, victim choice and
        write at the edge ending e+2
======  ========================================================================

A flush squashes a resolution when its ID lies in the flush window, or equals
``flush_id`` with a slot above ``flush_slot``. A write whose e+2 cycle is the
c+1 cycle of its ID's commit (a resolution one cycle before the beat) is
written as retired, so it is freed one edge later together with that commit's
macro write.


Commit write set
----------------

A commit beat is registered at the edge ending c. In c+1 its IDs leave the
record, its shadow entries are marked retired and its write set is formed
from the beat alone and registered. The macros write at the edge ending c+2.
With ``m`` the returned metadata, ``s`` the commit slot and ``at_slot`` true
when ``m.known`` and ``m.slot == s``, a beat with ``commit_branch`` at 1 writes:

1. Counter update, when the branch is conditional and ``at_slot``. For the
   base table, ``sat2(m.base_ctr, taken)`` at its 2-bit position in word
   ``commit_addr[8:2]``. For table ``t``, the entry ``{m.provider_tag,
   sat3(m.provider_ctr, taken), u'}`` at index ``m.provider_index`` and slot
   ``s`` (14-bit mask). ``u'`` moves one step toward agreement (up when the
   provider was right, down when it was wrong) only when the alternate
   prediction differed from the provider's, and saturates at 0 and 3.
2. Allocation, when the branch is conditional, an allocation table is named,
   and the branch was mispredicted (``at_slot``, with ``commit_taken``
   different from ``m.taken``) or was taken without ``at_slot``. The entry
   ``{m.alloc_tag, taken ? 4 : 3, 2'b00}`` goes to ``m.alloc_table`` at
   ``m.alloc_index`` and slot ``s``.
3. BTB fill, when the branch was taken and the main BTB did not already hold
   it at that slot. The entry ``{1, cond, s, btag, target[47:2]}`` goes to set
   ``commit_addr[7:0]``, way ``m.way``, with a full mask.

``sat3`` and ``sat2`` step a 3-bit or 2-bit counter by one toward the outcome
and saturate. The allocation table is always above the provider, so the
writes of one beat land in different macros at one edge. A beat with
``commit_branch`` at 0 writes nothing.


IDs and flush
-------------

``next`` is the allocation pointer and ``oldest`` the first unretired ID.
``(next - oldest) mod 64`` IDs are outstanding, and at most 63 may be, because
at 64 the two pointers meet and a flush naming the last committed ID would
free nothing.

A flush at the port in cycle f drops every lookup in flight at the edge ending
f, including the one accepted at that edge, and loads no prediction register.
The flush register that it loads drops nothing at the edge ending f+1. The
flush does not lower ``fetch_ready``. Unless the core is in reset or
initialising, the ready register is loaded at the edge ending f from the count
that the flush leaves, ``(flush_id + 1 - oldest) mod 64`` with ``oldest`` as
that edge updates it from the commit register, so a lookup can transfer at the
edge ending f+1. That lookup takes ID ``flush_id + 1`` through a bypass from the flush
register to the accept register's ID, and its hash stage in f+2 reads ``H``
after the restore below. At the edge ending f+1:

* every ID ``x`` with ``(x - flush_id - 1) mod 64 < (next - flush_id - 1) mod
  64`` stops being live
* every unretired shadow entry of such an ID, or of ``flush_id`` with a slot
  above ``flush_slot``, is freed
* ``next`` becomes ``flush_id + 1``, or ``flush_id + 2`` when a lookup
  transfers at that edge, and the ready register counts from that value
* ``H`` becomes the checkpoint of ``flush_id`` shifted by one with
  ``flush_taken`` as the new bit, and the mode becomes WAIT. A checkpoint
  with no record since the core reset or a barrier's clear reads as zero, so such a flush gives
  ``H = {63'b0, flush_taken}``.

When a second flush reaches the port in f+1, the port flush decides the ready
register and drops the lookup accepted at the edge ending f+1, while the first
flush still supplies that lookup's ID and applies its own updates.

A commit and a flush in one cycle both apply. An entry that the flush frees
and the commit marks at the same edge is freed. The IDs freed at the edge
ending f+1 are those handed out before the flush, so the lookup accepted at
that edge keeps its ID, and its record is written and made live at its n+4.

Until the RTL change after freeze (RTL freeze), ``fetch_ready`` was low in the
cycle after every flush. The wrong-path workload at ``+seed=3`` then missed
one lookup a cycle, because its measured window held 62 flushes, and every
such bubble also added a cycle to each misprediction penalty of the core. The
flush register's bypass to the lookup ID removed the bubble. Fetch must then
see ``flush_valid`` in the same cycle as the block, because the lookup that
transfers in the next cycle is taken as the first one of the new path.


Initialisation pass
-------------------

After the core reset ends, and after the clear of a predictor barrier, the block writes zero with a full mask to words 0
to 127 of all 17 macros, one word a cycle. ``fetch_ready`` and
``commit_ready`` stay low until the pass is done, and flush and execute
resolutions are ignored. The exact cycles are in the interface document
(Resets).


Predictor barrier (release 1.1)
-------------------------------

Release 1.1 adds a predictor barrier, requested by software over AXI4-Lite
(``CTRL[2]``), which clears every piece of trained state without a core
reset. Its phases and cycle counts are in the interface document (Predictor
barrier). It is made as an ECO on the routed database of release 1.0, so the
logic is kept small and the clear reuses the reset that the block already
has.

* The write of ``CTRL[2]`` sets a request flop on ``axi_clk`` for one
  ``axi_clk`` cycle, as a write of ``STATUS[31]`` does for the alert clear. A
  new module ``bpu_barrier`` on ``clk`` takes its rising edge through a flop
  with no reset, so that a request whose first ``clk`` cycle falls in a core
  reset is not seen after it. The module holds three state flops (drain,
  clear and refill) and ignores a request edge while any of them is set.
* In the cycle of a request that is taken and through the drain, the data
  input of the ID table's ready register is held at 0, so ``fetch_ready``
  falls one cycle after the request is taken and no lookup enters. An
  ignored request holds nothing.
* The drain cannot wait for every ID to be freed. Lookups that fetch
  discarded after a prediction that left the sequential path are freed only
  by the commit beat of a later on-path lookup or by a flush, and neither
  comes while lookups are held off. A six-bit register keeps the youngest
  on-path ID instead. It takes ``pred_id`` when a prediction leaves with its
  on-path bit set, takes ``flush_id`` on an accepted flush, and is set to 63
  by the predictor reset. The drain ends in the first cycle in which the five
  lookup stage valids (hash, read, compare, select and ``pred_valid``) are
  low and that ID is no longer outstanding, that is ``youngest - oldest`` is
  at least ``next - oldest``, both taken modulo 64. An ID that a beat freed
  early, before the request, thus ends the wait as well.
* The clear flop is set for one cycle after the drain. The predictor reset is
  the core reset or that flop, and it reaches every ``clk`` module but the
  AXI block, the clock divider and ``bpu_barrier``. One cycle of it returns
  the history, records, shadow structures, pointers, pipelines and prediction
  registers to their reset values, lowers ``fetch_ready`` and
  ``commit_ready``, and restarts the initialisation pass, which zeroes the
  macros as after a core reset. The counters, ``alert_seen``, the alert edge
  detector, the divider and the barrier's own request detector and state
  flops keep the core reset alone. The youngest on-path register takes the
  predictor reset.
* The refill flop holds ``STATUS.barrier_busy`` until the initialisation pass
  ends, when the ports open again.
* A core reset clears the three state flops. The AXI reset clears only the
  request flop, which by then has already been taken.

At gate level the change is: the request flop and its decode of the ``CTRL``
write, the edge detector and the three state flops with their next-state
gates, the youngest on-path register with its load multiplexer and the
three compares that place it between ``oldest`` and ``next``, the test of the stage valids, a
gate on the ready register's data input, one gate in the reset tree with the
AXI block's and the divider's loads kept on the core reset, and the
``STATUS[2]`` term in the read data. Every new flop is a scan flop stitched
into an existing chain. The ECO record lists each edit with its reason.


Spare cells
-----------

Release 1.2 places groups of spare cells in the base of the routed block, so
that later fixes, the base-table mode first, can be made in metal alone. The
spares are an ECO on the routed database of release 1.1. They take free sites
while every released cell is locked, their inputs are tied low and their
outputs are left open, so the function, the placement and the clock tree stay
as released.

Group mix
~~~~~~~~~

Every group holds 20 RVT cells, the 19 spares below and one more TIELOx1 that
ties the inputs of the group.

============  =====  ===============================================================
cell          count  use in a fix
============  =====  ===============================================================
NAND2xp5      2      two-input logic, and AND or OR with an inverter
NOR2xp33      2      two-input logic of the other polarity
INVx1         1      polarity, and the select inverter of the multiplexer
INVx4         1      polarity with drive for a long wire or several loads
BUFx2         1      a new branch of a signal
BUFx4         1      a longer branch, or a slew repaired where a fix adds load
AO21x1        2      an AND with an OR term (with B low it masks a signal)
OA21x2        2      an OR ahead of an AND (with A2 low it is an AND of A1 and B)
AO22x1        1      a 2:1 multiplexer with INVx1 on the select, since the kit has
                     no multiplexer cell
XOR2xp5       1      a conditional inversion, a compare or a parity bit
HB1xp67       2      hold delay on a path that a fix has made shorter
SDFHx1        1      a new state bit, stitched into a scan chain when used
TIEHIx1       1      a constant 1
TIELOx1       1      a constant 0
============  =====  ===============================================================

NAND2, NOR2, AO21 and OA21 are the group's eight two-input AND-capable gates.
The flow keeps the weak ``xp`` cells out of synthesis and repair, but a spare
is placed by name and drives only the short wire of a fix within its group's
reach.

Count and grid
~~~~~~~~~~~~~~

The distance from a cell to a group is taken from the cell's centre to the
nearest point of the group's bounding box. Every placed standard cell must lie
within 25 um of a whole group, that is a group with exactly the mix whose
inputs are all on its own tie net.

The base grid has 5 columns and 4 rows. Columns are 37.8 um (700 sites) apart,
the first 24 um inside the core's west edge, so that the outer columns fall
into the west and east channels. Rows are 29.97 um (111 rows) apart, the first
15 um above the core's south edge. In a grid of pitch a by b the point farthest
from every anchor is the centre of a grid cell, half a diagonal away, which is
24.1 um here. The group's own bounding box (2 to 4 um) brings the distance to
its edge to about 23 um, and that leaves about 2 um for a group to move to free
sites. Six columns at 32.4 um would leave 3 um more but take four more groups.
No grid point falls on a macro or in a keep-out.

With the extra groups below the block holds 29 groups of 20 cells, 580 cells
in all (551 spares and 29 tie cells), which is 1.08% of the 53,556 placed cells
of release 1.1.

Extra groups
~~~~~~~~~~~~

The base-table mode masks the 32 tag hits (four tables, eight slots) and needs
a two-input AND-capable gate within 20 um of each hit. A hit is found by query
as the first gate whose fan-in holds all nine bits of one table's compare-stage
tag register (``u_lookup_compare.compare_tage_tag``). Hits closer than 20 um to
each other form a cluster, and each cluster gets one group for every eight
hits, at the centroid of its hits. The 32 hits lie in six clusters of three to
eight, three in the west channel and three along the core's west edge, so six
groups with 48 AND-capable gates are added there. They leave the grid's
groups free for other fixes.

The control logic gets one more group each, at the centroid of its registers:

* the AXI block and the clock divider (``u_axi``, ``u_clk_div``);
* the ID table's control (its pointers, live and written bits, flush stage and
  ready register), while the per-ID records are storage spread over the north
  half and are left to the grid;
* the barrier (``u_barrier`` and its gates of release 1.1).

Each of these lies within 3 to 11 um of a grid or tag-compare group, which
doubles the spares there.

Placement and ties
~~~~~~~~~~~~~~~~~~

After the fill is removed, the cells of a group start at its anchor, and
detailed placement gives each the nearest free site while every released cell
is locked. The rows in the 2 um halo of each macro are cut and the sensor's 2 um
ring is a placement blockage, so no spare lands there. The longer side of a
group's bounding box must not exceed 6 um. The fill is placed again
afterwards, the supplies are connected, and the router routes the 29 tie nets
and moves what else it must.

Every input of a group, the flop's clock, data, scan input and scan enable
among them, is on one net driven by the group's tie cell, and every output
but the tie cell's is open. The inputs are tied low because the flop's scan
enable must be low, because one value lets one tie cell serve all 36 inputs
of the group, and because no spare output then toggles. No spare is on a
scan chain.

The spare flops have their clock pins tied low rather than hung on the clock
tree. The released tree then keeps its cells, places and sinks, and the flops
draw no clock power. Sign-off's frozen check counts every cell with a clock
pin as a sink, so the 29 spare flops are its only exceptions. A fix that uses
a flop joins its clock pin to the nearest leaf net of ``clk`` or ``axi_clk``,
its scan enable to a ``scan_en`` leaf and its scan input and output into a
chain of the same domain, and checks the skew at that leaf.

Using a spare
~~~~~~~~~~~~~

A metal fix takes the nearest unused spare of the kind it needs, cuts its
inputs off the tie net, connects them and its output to the nets of the fix,
and routes only those nets. The tie cell and the rest of the tie net stay for
the group's other spares. The base-table mode takes the spare flop beside the
AXI block and about 32 AND-capable gates and a few buffers beside the hits.

The hand-off includes a spare-cell list written from the final DEF, with one
line for each spare (the tie cells are not listed): instance, cell, lower left
corner in um, group, and whether it is used. A spare counts as used once an
input has left its tie net or an output drives a net.

Results
~~~~~~~

=====================================================  =============================
quantity                                               value
=====================================================  =============================
groups                                                 29 (20 grid, 6 tag compare,
                                                       3 control)
cells                                                  580, 1.08% of placed cells
farthest placed cell from a whole group                22.41 um (at most 25)
longest side of a group                                4.27 um (at most 6)
tag hits with their own AND-capable spare in 20 um     32 of 32
released cells moved                                   0
cells added, as sign-off counts them                   522 (bound 540)
nets rerouted                                          60 (bound 91)
setup at SS, hold at FF                                +23.2 ps, +13.7 ps
=====================================================  =============================

Sign-off counts only cells that connect something, so the two free tie cells
of each group are not among the cells added. The nets rerouted are the 29 tie
nets and 31 released signal nets beside the new cells, none of them a clock
net. Setup and hold are those of release 1.1 to the tenth of a picosecond.
The figures come from the project's plan check and from sign-off's frozen,
placement, routing and timing groups on this database; the full sign-off is
still to run.


Base-table mode (release 1.2)
-----------------------------

Release 1.2 adds ``CTRL[3]``, ``base_only``, which makes every lookup miss in
the four tagged tables while they go on training. Its cycles and the
outcomes where it meets the barrier and the resets are in the interface
document (Base-table mode). It is made in metal alone on the spare cells of
the base (section Spare cells), so it uses one spare flop and about 40 spare
gates and buffers, 32 of them for the hit masks.

* ``base_only`` is a flop in the AXI block on ``axi_clk``, written with the
  rest of ``CTRL`` from bit 3 of the held write data and cleared by the AXI
  reset. It is read back at bit 3 of the ``CTRL`` word.
* It masks each of the 32 tag hits (four tables, eight slots) in the compare
  stage, cycle n+3, ahead of the provider, alternate and allocation choice, so
  every later field of the slot result is that of a lookup that missed in all
  four tables. The flop's ``axi_clk`` edges are ``clk`` edges, so the path
  into the compare logic is timed as one ``clk`` period, like the other
  ``CTRL`` fields.

At gate level the change takes 48 spares: one scan flop on the nearest
``axi_clk`` leaf, stitched into the AXI block's part of chain 15, an AO22 and
a NOR2 for its next state from the ``CTRL`` write decode, a NOR2 and an AO21
for the read-back term of ``s_axi_rdata[3]``, one AO21 or OA21 on each of the
32 hits, and a BUFx4 trunk with a BUFx2 in each of the ten groups that hold
masks. Each hit is an AND of partial compares, each read by that AND gate
alone, so the mask goes on the partial compare of the fewest tag bits. The
same change takes the two hold buffers of the ``flush_valid`` trunk out of the
path: the split takes the trunk directly and the buffers' inputs go to a
group's tie net. The ECO record lists each edit with its reason.


Clocking
--------

* ``clk`` is the core clock, 1.176 ns in the functional mode (``func``) and
  10 ns in scan shift (``shift``).
* ``axi_clk`` is ``clk`` passed by a clock gate (``bpu_clock_gate`` in
  ``bpu_clk_div``) whose enable is a phase flop that toggles every ``clk``
  cycle. It rises on every second ``clk`` edge (2.352 ns) and is high for half
  a ``clk`` period. The phase flop leaves the block as ``s_axi_phase``, so the
  AXI master can find the ``axi_clk`` edges. ``axi_clk`` is a generated clock,
  and the paths between the two clocks are synchronous and timed.
* Neither reset alone holds the divider. While both resets are seen asserted
  together (the core side from the ``clk`` synchroniser of ``rst_n``, the AXI
  side from a second ``clk`` synchroniser of ``axi_rst_n``), the phase flop is
  held at 0 and the gate is held open, so ``axi_clk`` follows ``clk`` and the
  AXI synchroniser and registers see every ``clk`` edge. An AXI reset alone
  therefore never stops the clock of its own synchroniser, a core reset alone
  never stops the AXI port, and the phase is known from the first joint reset
  on, in four-state simulation too.
* In ``scan_mode`` the gate's test enable holds it open, so the AXI flops shift
  on ``clk``.

Clock tree
~~~~~~~~~~

=============================================  ===============
sink                                           target
=============================================  ===============
flop and sensor clock pins                     at most 350 ps
macro clock pins                               at most 300 ps
AXI-domain flops, behind the divider           at most 420 ps
skew within each domain                        at most 80 ps
clock pin slew at the typical corner           at most 60 ps
port registers, from the mean arrival          within 30 ps
=============================================  ===============

The tree is built from LVT buffers, which the specification does not limit,
and the tree builder is asked for 60 ps of skew. The SRAM model gives no
internal insertion, so we assume 50 ps inside each SRAM and reach its pins
that much earlier than the flops. This 50 ps is an estimate.

In releases 1.0 to 1.3 the SRAM clock pins (25 fF each) and the sensor's clock
pin are ungated sinks, and ``ren_in`` and ``wen_in`` stop the SRAM accesses.
An ICGx1 in front of an SRAM would give about 180 ps of delay and 360 ps of
slew at SS (the figures of section Low-power grade (release 1.4), Gate size).
Release 1.4 gates them with larger cells, and its own section says how. The tree builder
would give these pins a tree of their own, clocked well apart from the flops,
so they are taken off the clock net before the tree is built and hung on the
register tree afterwards:

* each SRAM and the sensor get an LVT buffer of their own beside their clock
  pins
* the buffer's input joins the ungated tree net, nearest to the macro, whose
  arrival brings the pins to their target, and two more passes move it to the
  net that corrects the measured error
* the SRAM pins are due 50 ps before the mean arrival at the flops, and never
  after 265 ps, which leaves 35 ps of the 300 ps for routing
* the sensor, which has no inner insertion, is due at the mean arrival of the
  flops.

The fetch and decode neighbours are built to the same insertion, so paths
across the north edge are budgeted as balanced. The measured insertion is in
the section Targets.


Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each passes a
two-flop synchroniser (``bpu_sync``, no reset) in its own domain. They act
synchronously, because the ASAP7 scan flops have no asynchronous reset. A core
reset returns every ``clk`` register to reset and restarts the initialisation
pass. An AXI reset returns the AXI registers to their reset values. What each
reset alone does at the ports is in the interface document (Resets). In
``scan_mode`` the synchronisers are bypassed and the raw reset inputs act
directly.


DFT
---

* Every flop is an SDFH scan flop. The netlist's DFFHQN flops are swapped for
  SDFH flops of the same drive after the floorplan, so the die is sized from
  the scan netlist.
* There are 16 chains of about 698 flops (11,164 in all in release 1.0), so
  one load takes about 7.0 us at the 10 ns shift clock. Release 1.1 adds 11
  flops to chains 7 and 15, and release 1.2 one to the AXI block's chain, so
  those chains grow and may change the parity of their ``scan_out``. The scan
  shift simulation traces the chains from each netlist, lengths included.
* The chains are stitched by location after the first global placement. The
  walk takes the flops of one clock gate after another, each gate's flops in
  nearest-neighbour order and the gates in a serpentine over the die, with the
  ungated flops grouped by 16 um tile, so that most links join flops of one
  tree branch and need no hold buffer. The walk is cut into 16 chains of equal
  length.
* Each stage drives the next from QN, so each stage inverts. A bit shifted in
  reaches ``scan_out`` after as many shifts as its chain has flops, complemented
  when that number is odd.
* The AXI-domain flops lead the one chain whose part of the walk lies nearest
  to them. A lockup latch (DLLx1, open while its clock is low) on ``axi_clk``
  follows the last of them, because the ``clk`` flops behind it hang on
  another tree.
* No chain ends on the first stage of a synchroniser.
* ``scan_en`` drives every scan enable and the test enable of every clock gate
  except the divider's. It gets its own buffer tree, a leaf buffer for each
  8 um tile of loads and a trunk buffer for each 32 um tile of leaves.
* ``scan_mode`` bypasses the reset synchronisers and opens the divider gate.


Sensor
------

The power team's droop sensor ``droop_sensor`` (instance ``u_droop_sensor``)
is a hard macro of 12 x 10 um. Its pins ``clk``, ``trim[7:0]`` and ``alert``
sit on its west edge, its supply pins ``VDD_SNS`` and ``VSS`` are wide M5
stripes, and it blocks M1 to M4. We write its LEF, its Liberty views (SS, TT
and FF) and its model.

* Its clock pin is hung on the register tree with the SRAMs' (section Clock
  tree), behind a buffer of its own in every release.
* ``trim`` comes from the ``TRIM`` register on ``axi_clk`` and is timed against
  the sensor's ``clk`` pin.
* ``alert`` is a clocked output of the sensor and reaches ``droop_alert``
  through one buffer at the port, with no register. The alert pin cannot start
  a timing path, so the constraint bounds the path from ``u_droop_sensor/clk``
  with ``-ignore_clock_latency`` at 120 ps plus the view's clock-to-alert delay
  (51, 37 and 28 ps at SS, TT and FF, at 50 ps of clock slew and 4 fF). Our
  own script (``checks/alert_delay.tcl``) reports the pin-to-port delay through
  ``u_droop_sensor/alert`` on the routed block.
* No cell may sit within its 2 um ring, and it must lie within 25 um of the
  tagged-table compare logic.


Floorplan
---------

Core size
~~~~~~~~~

The outline was frozen with the RTL. At the freeze the core area was the area
of every instance over 54% starting utilization, taken from the scan-swapped
netlist at the floorplan. The die is 1.6 times as wide as it is tall and the
core sits 2.16 um (eight rows) inside it. The core height was rounded to whole
rows (0.27 um) and its width to whole sites (0.054 um), which leaves the
outline at 1.597 to 1. Since then the floorplan keeps that core, and a new
netlist changes the starting utilization instead (53.96% for the netlist of
``release_1_0``, whose instances take 12,611.4 um2).

====================================================  ==================
quantity, frozen netlist (45,092 cells)               value
====================================================  ==================
all instances after the scan swap                     12,620.3 um2
of which SRAMs, 17 x 280.9 um2 (8.36 x 33.6 um)       4,775.2 um2
of which the sensor, 12 x 10 um                       120.0 um2
core area before rounding, 12,620.3 / 0.54            23,371 um2
core, width by height                                 194.508 x 120.150 um
die, width by height                                  198.828 x 124.470 um
die area, against the goal of at most 24,800 um2      24,748 um2
====================================================  ==================

Macros
~~~~~~

All pins of ``fakeregfile_128x64`` are on its west edge on M4, so each macro is
placed R0 (pins west) or MY (pins east), and every pin edge faces a channel of
logic. The macros stand in columns of three, 3 x 33.6 = 100.8 um tall, in rows
at y = 10.8, 44.4 and 78.0 um. The bottom row stands on a 2.16 um grid (8.64 um
of core below it), and the rows above abut it, which leaves 10.71 um of core
above the top row.

On each side the outer two columns face each other across a channel, and the
inner column stands back to back with the middle one and faces the core. The
east channel is 18 um, which keeps rows of at least 14 um between the 2 um
macro row halos, because shorter rows beside a macro get no tap cells. The
west channel is 24 um. It holds the sensor with its ring (16 um), and the
middle column's pins beside the sensor need about 4 um of channel to be
entered on M4 (``layout_r10_hold_margin``). The core between the inner columns
is about 102 um wide.

The top row holds ``lo`` macros (slots 0 to 3), the bottom row ``hi`` macros
(slots 4 to 7), and the middle row table T4, the base table and BTB way 3.

==========  =======  ========================  ============  ============  ============
column      orient   pins face                 top           middle        bottom
==========  =======  ========================  ============  ============  ============
west outer  MY       west channel              tage1_lo      tage4_lo      tage1_hi
west mid    R0       west channel              tage2_lo      base          tage2_hi
west inner  MY       core                      tage3_lo      tage4_hi      tage3_hi
east inner  R0       core                      btb2_lo       none          btb2_hi
east mid    MY       east channel              btb1_lo       btb3_hi       btb1_hi
east outer  R0       east channel              btb0_lo       btb3_lo       btb0_hi
==========  =======  ========================  ============  ============  ============

The SRAM pins are 24 nm squares at the macro edge, under an M1 to M3
obstruction and beside an M4 obstruction and the M4 supply pins. Each column
is therefore shifted by less than one M5 track (48 nm) so that its pins lie
midway between two M5 tracks, columns that stand back to back keep 0.1 um
apart, and M5 is closed over the first 0.3 um inside each pin edge. The router
then enters every pin along M4 from outside the macro.

Logic placement
~~~~~~~~~~~~~~~

* The tag compares, BTB way hits and hold buffers of each macro sit in the
  channel or core strip that its pins face.
* The lookup pipeline and the output registers sit at the north centre, under
  the fetch pins. The execute and commit input registers and the write
  registers sit at the south centre.
* The per-ID records, the shadow BTB and the shadow buffer lie between them.
* The AXI block and the clock divider sit west of centre.

Sensor
~~~~~~

The sensor stands R0 (pins west) in the west channel at mid height, among the
tagged-table compare logic, centred between the outer and middle columns with
its lower left corner at (16.56, 56.16) um. Its 2 um ring leaves 4 um to the
columns on each side, and its west edge is 16.56 um from the die's west edge.
A placement blockage covers the ring, and the compare cells of that row of
macros sit above and below it, within 25 um.

Pins
~~~~

=========  =========================================  ========
edge       ports                                      count
=========  =========================================  ========
north      ``fetch_*``, ``pred_*``, and ``clk`` and    176
           ``rst_n`` within 6 um of the centre
south      ``exe_*``, ``commit_*``, ``flush_*``        283
west       ``s_axi_*``, ``droop_alert``,               115
           ``axi_rst_n``
east       ``scan_*``                                  34
=========  =========================================  ========

Pins on the west and east edges are on M6, which passes over the SRAM columns
that stand at those edges, and pins on the north and south edges are on M5.
The west pins stand at fixed places, one every eleventh M6 track (0.704 um) in
name order, with ``droop_alert`` in the middle at the height of the sensor's
alert pin. Signals route on M2 to M7, M1 is used inside the cells only, and M8
and M9 carry supply only.


Power
-----

Grid
~~~~

* Rails on M1 and M2 along the rows (0.54 um pitch).
* VDD and VSS straps on M5 (0.12 um at 5.4 um), M6 (0.288 um at 5.4 um) and
  M7 (0.544 um at 10.8 um).
* Over the SRAMs, M5 straps of 0.12 um at a 1.08 um pitch cross their M4
  supply pins, and M7 straps of 0.544 um at a 2.7 um pitch carry the current
  from the M6 straps up to M8, since the core's M7 pitch leaves an SRAM column
  with one M7 strap of each net or none.
* A dense M8 and M9 mesh of 1.6 um straps at an 8 um pitch. The M9 straps are
  the block's supply pins.
* ``VDD_SNS`` and the sensor's ``VSS`` have M8 straps (1.0 um at 4.8 um) and
  M9 straps (1.6 um at 8 um) of their own over the sensor, and those M9 straps
  are block pins too. Each sensor M5 pin is crossed by two M8 straps of its
  net, each with a via stack of several cuts a level.
* The core's VDD and VSS straps on M5 to M8 are cut back to the sensor's
  2 um ring, which keeps them off its pins. The sensor's ``VSS`` joins the
  core's on M9, where the core VSS strap in line with it is bridged across the
  sensor. No standard cell connects to ``VDD_SNS``.

IR budget
~~~~~~~~~

The limit is 2% static drop on each of VDD, VSS and ``VDD_SNS``, measured from
the block's M9 pins. Sign-off computes power and drop at the typical corner, so
2% is 14.0 mV of 0.70 V. We count 2.0 mW for each macro and 0.4 mW for the
sensor. The cell power below is our estimate, because sign-off's power check
has not yet read the routed netlist.

=============================  ==========  ===========  ==============
load                           power       current      allowed R
=============================  ==========  ===========  ==============
sensor (``VDD_SNS``)           0.4 mW      0.571 mA     24.5 ohm
one macro                      2.0 mW      2.86 mA      4.9 ohm
17 macros                      34 mW       48.6 mA      0.29 ohm
cells (estimate)               15 mW       21 mA
block VDD (estimate)           49 mW       70 mA        0.20 ohm
=============================  ==========  ===========  ==============

"Allowed R" is the effective resistance from the M9 pins at which that load
alone would reach 14.0 mV.

For the sensor, one via stack from M9 to M5 with one cut a level is
11.8 + 8.2 + 8.2 + 6.3 = 34.5 ohm, which drops 19.7 mV (2.8%) at 0.571 mA.
Two stacks of two cuts a level give 34.5 / 4 = 8.6 ohm and 4.9 mV (0.70%),
which leaves 9 mV for the straps and pins. The sensor's VSS return has the
same stacks, so the VSS drop at the sensor is this 0.70% on top of the block's
VSS drop at that point.

For a macro we give the via stacks from M9 to M5 4 mV of the 14 mV, so they
must stay under 1.4 ohm, which takes the equivalent of 25 single-cut stacks
on each net. The M4-to-M5 cuts of the macro grid (11.8 ohm each, about 170 per
net and macro at the 1.08 um strap pitch) come to under 0.1 ohm, or 0.2 mV.

The chip grid above the block drops its own share before the M9 pins, and the
two add.


Port budgets
------------

External delays are the specification's percentages of each interface's
clock period, counted from the mean clock arrival at the port registers. What
is left inside covers the port buffer and the wire to or from the register,
after 35 ps of uncertainty, up to 30 ps of register offset from the mean,
5% clock OCV, and the register's setup (40 ps) or clock to QN (105 ps).

==================  ========  ====  ================  ===========
interface           clock     %     external (ps)     left (ps)
==================  ========  ====  ================  ===========
fetch in            clk       40    470.4             583
fetch_ready, pred   clk       45    529.2             459
exe in              clk       50    588.0             466
commit, flush in    clk       55    646.8             407
commit_ready        clk       55    646.8             342
s_axi in            axi_clk   40    940.8             1285
s_axi out           axi_clk   40    940.8             1220
s_axi_phase         clk       40    470.4             518
==================  ========  ====  ================  ===========

``droop_alert`` has no clock and is bounded at 120 ps from the sensor pin. The
resets are asynchronous and bounded at one ``clk`` period to the first
synchroniser stage. In ``shift`` the scan ports, the resets and the functional
ports take 40% of the 10 ns period.


Targets
-------

Each figure is given with the run that made it. Paths that meet an SRAM are
timed on its typical-only view, derated by 10% each way, so their slack and the
SRAM pin arrival are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - target (from the specification's Targets)
     - measured by
     - result
   * - setup and hold clean at SS with 5% OCV
     - sign-off slack, every mode
     - ``func``: setup +24.8 ps, hold +39.7 ps. ``shift``: hold +39.7 ps
       (``release_1_0``)
   * - hold clean at FF
     - sign-off slack, fast corner
     - ``func`` +13.7 ps, ``shift`` +13.7 ps (``release_1_0``)
   * - SLVT at most 25% of cells, LVT unrestricted
     - ``checks/slvt_share.tcl`` on the final layout
     - 12.8% (``release_1_0``)
   * - clock insertion at most 350 ps (420 ps behind the divider), skew at
       most 80 ps
     - ``checks/clock_tree.tcl`` on the routed block, sign-off's clocks check
     - flops by 278.4 ps, AXI flops by 251.6 ps, SRAM pins by 210.7 ps
       (estimate), sensor 252.3 ps; skew 50.5 ps on ``clk`` with the SRAMs'
       assumed 50 ps, 2.1 ps on ``axi_clk``. Sign-off: port register skew
       21.8 ps on ``clk`` and 1.4 ps on ``axi_clk`` at SS, clock slew 23.5 ps
       (``release_1_0``)
   * - sensor alert to port at most 120 ps
     - ``checks/alert_delay.tcl``, and sign-off slack on the bound
     - 38.2 ps, +87.3 ps of slack (``release_1_0``)
   * - sensor within 25 um of the compare logic, 2 um ring and M1 to M4 kept
       clear
     - ``checks/sensor_keepout.tcl``
     - 3.85 um from the compare logic, nearest cell 2.004 um, no open M1 to
       M4 area (``release_1_0``)
   * - sensor supply on straps of its own, shared with no cell
     - ``checks/sensor_supply.tcl``
     - pass: 2 ``VDD_SNS`` M9 pins, no other pin on ``VDD_SNS``, no core
       strap over the sensor (``release_1_0``)
   * - static IR drop at most 2% on each rail, the sensor's included
     - sign-off ir
     - VDD 0.50%, VSS 0.90%, ``VDD_SNS`` 0.16% (``release_1_0``)
   * - 54% utilization at the floorplan, outline 1.6 to 1
     - ``checks/utilization.tcl``, sign-off's die area goal
     - 53.96% in the outline frozen with the RTL, 1.597 to 1, die
       24,748 um2 against the goal of at most 24,800 (``release_1_0``)
   * - one lookup and one prediction a cycle
     - the workload's ``lookup_rate_pct``, the lowest of seeds 1 to 4
     - 100 at every seed, flushes included (``release_1_0``)
   * - prediction at most 5 cycles after the address, flush squashes younger
       shadow state in the next cycle, no main-table write from an
       uncommitted branch
     - the testbench, against the reference model in every cycle, with every
       macro write and read checked
     - all 12 runs pass, in sign-off's build and in the build with the RTL's
       assertions (``release_1_0``)


Size
----

``SHADOW_DEPTH`` is 40, the top of the accepted 24 to 40. An entry costs about
640 cells, most of it in the pairwise age bits and the per-table search.
Synthesis gave 39,925 cells at 32 entries and 45,080 at 40
(``synth_shadow_depth``).

==============================================  =========
flops at 40 entries                             count
==============================================  =========
per-ID records and their flags                  5,376
shadow BTB, with 120 age bits                   1,736
shadow buffer, with 780 age bits                1,820
the rest (pipeline, execute, commit, AXI)       2,232
all, as synthesized                             11,164
==============================================  =========

The specification planned about 50,000 standard cells. The design gives
44,686 synthesized cells and 53,467 placed ones (fill and taps aside), with
8,569 um2 of cell area (``release_1_0``). The placed count adds the clock
tree, the scan enable tree, about 1,570 hold buffers and the repair of the
layout. We plan the block at 45,000 synthesized and 53,500 placed cells. The
function sets the count, through the 64 per-ID records and the 40-entry shadow
buffer, and nothing is added or left out to meet a number.


RTL freeze
----------

The RTL was frozen at commit 10c4db7 ("Set SHADOW_DEPTH to 40 and keep the
reset bypass terms apart"). A later RTL change needs a reason from a report,
a review or a failing test, and coverage runs in CI from the freeze on.

One change followed the freeze. The wrong-path workload at ``+seed=3`` missed
one lookup a cycle, because ``fetch_ready`` was low in the cycle after each
flush and its measured window held 62 flushes. The ready register now counts
the IDs that the flush leaves, and the lookup accepted in the next cycle takes
``flush_id + 1`` through a bypass from the flush register (IDs and flush). The
change was reviewed before the RTL (design review, Review of the flush
change). It touches ``bpu_id_table`` and the ID input of ``bpu_lookup_index``
only.


950 MHz grade (release 1.3)
---------------------------

Release 1.3 is a second speed grade of release 1.2's function, at 950 MHz
(``clk`` 1.052 ns, ``axi_clk`` 2.104 ns, SS, 0.63 V, 100 C), in the same
outline and with the same pins and pin order, so that chip integration can
take either grade. Every mask is new: the grade's RTL is synthesized against
its own SDC and laid out by the flow of release 1.0 with the grade's own
settings. The grade's RTL, model and bench are release 1.0's with the patches
of release 1.1 (the barrier) and of release 1.2 (``base_only``, which the
metal ECO built from spare cells and which the patch gives in RTL form), and
the grade's own bench patch. The latency stays five cycles, and throughput one lookup and one
commit a cycle. The other targets are the specification's, with the grade's
limits: the same uncertainty, port budgets as the same percentages of the
period, IR drop 2% with 2.24 mW for each SRAM and 0.4 mW for the sensor,
signals up to M7, and the die at most 24,800 um2.

Stage budgets at 1,052 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The fixed terms are those of the 850 MHz grade but the period, since the
clock tree keeps its 350 ps insertion target and the flop and macro figures
do not depend on the clock. Every stage loses the 124 ps of period.

==========  =====================================================  =========  =========
stage       path                                                   850 MHz    950 MHz
==========  =====================================================  =========  =========
n+1         accept and history registers to index registers        961        837
n+2         index registers to macro read pins (estimate)          896        772
n+2         index registers to shadow search results               961        837
n+3         macro read data to per-slot result registers           876        752
            (estimate)
n+4         result registers to output, history and record         961        837
c+1         commit register to write registers                     961        837
c+2         write registers to macro write pins (estimate)         896        772
e1, e2      execute registers through record read and key match    961        837
clk, axi    registers of one domain to the other, with up to 30    927        803
            ps between the two domains' mean arrivals
==========  =====================================================  =========  =========

The crossings between ``clk`` and ``axi_clk`` are timed at one ``clk``
period, and the AXI flops are clocked behind the divider with 5% OCV of
420 ps. The 30 ps between the domains' mean arrivals is our allowance, not a
target of the specification. In release 1.2 the AXI flops arrived 26 ps
ahead of the clk flops (257.8 against 283.9 ps).

Port budgets at 1,052 ps
~~~~~~~~~~~~~~~~~~~~~~~~

External delays are the same percentages of the period, and the inner terms
are those of the port budgets above: 35 ps of uncertainty, 30 ps of register
offset, 5% clock OCV of 350 ps (420 ps behind the divider), and setup (40 ps)
or clock to QN (105 ps).

==================  ========  ====  ==============  =========  =========
interface           clock     %     external (ps)   left 850   left 950
==================  ========  ====  ==============  =========  =========
fetch in            clk       40    420.8           583        509
fetch_ready, pred   clk       45    473.4           459        391
exe in              clk       50    526.0           466        404
commit, flush in    clk       55    578.6           407        351
commit_ready        clk       55    578.6           342        286
s_axi in            axi_clk   40    841.6           1285       1136
s_axi out           axi_clk   40    841.6           1220       1071
s_axi_phase         clk       40    420.8           518        444
==================  ========  ====  ==============  =========  =========

The commit and flush inputs keep the least room, 351 ps for a port buffer,
the fanout tree of ``commit_valid`` and ``flush_valid`` to about 100 enables
each, and the wire from the south edge.

Release 1.2 at 1,052 ps
~~~~~~~~~~~~~~~~~~~~~~~

Before the first layout of the grade we timed release 1.2's routed database
(its sign-off SPEF at SS) against the grade's SDC (``make shortfall`` on
the metal ECO's DEF, ``shortfall_1_2``). At 1,176 ps that database has
+39.7 ps of setup at SS, on ``commit_valid`` to ``u_commit.stage_addr[0]``.
At 1,052 ps setup falls short at 26 endpoints, all of one class. Hold falls
short nowhere, at SS with the SS SPEF and at FF with the FF SPEF
(``shortfall_1_2_ff``), as expected, since no hold check depends on the
period.

=====================  ===================================  =========  =========
class                  endpoints                            count      worst
=====================  ===================================  =========  =========
``commit_valid`` in    D pins of the ``u_commit`` stage      26         -19.6 ps
                       and metadata flops with enables
=====================  ===================================  =========  =========

The endpoints are flop D pins behind enable multiplexers, not clock-gate
enables, so the port budget above applies to them as it stands. Every
register-to-register stage and every other port stays met, those through
the SRAMs as estimates. Within
60 ps of failing are the shadow BTB search into ``found_target`` (+4.0 ps),
``flush_id`` into the ID table's ready register (+7.3 ps), the
``s_axi_rdata`` read mux from the shadow-buffer valid bits (+9.4 ps on
``axi_clk``), the retire bits of the shadow buffer (+16.6 ps) and the
``flush_valid`` enables (+32 to +52 ps). The cause of each is the
implementation at 1,176 ps, which repaired no path further than that clock
needed: the ``commit_valid`` tree uses small RVT buffers, and the SLVT
share was 12.7%. The plan is therefore no RTL change and no macro move. The
grade's synthesis and every repair of the flow work against 1,052 ps, so
that the enable trees of ``commit_valid`` and ``flush_valid`` are built for
it, and the other near paths are sized and moved to LVT and SLVT within the
25% share. The macros, the sensor and the pins stay where release 1.2 has
them, because none of these paths ends at a macro or the sensor. An RTL
change follows only where a placed timing report shows that a stage cannot
close otherwise.

Clock tree, SLVT share and cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in the 850 MHz grade, and its targets (350 ps, 420 ps
behind the divider, 80 ps of skew) do not change with the period. The grade
needs faster cells on the paths above. We expect an SLVT share of about 15
to 20% of the cells, against the limit of 25%, and some 1,000 more cells
than release 1.2's 54,136 placed cells, in the same core. The outline stays
that of the 850 MHz grade, so the starting utilization follows the grade's
netlist: 54.1% (``g950_r1``), within the floorplan check's 54 +- 1%.

Power and IR drop at 950 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock over the same cycles of traffic, and
leakage does not. The bench runs at 1.052 ns for the grade.

=========================  ===================  =================
load                       850 MHz (1.2)        950 MHz (plan)
=========================  ===================  =================
one SRAM (IR budget)       2.0 mW               2.24 mW
sensor                     0.4 mW               0.4 mW
17 SRAMs                   34 mW                38.1 mW
cells, sign-off at TT      10.1 mW              about 11.5 mW
leakage at TT              2.31 mW              about 2.5 mW
=========================  ===================  =================

The IR budget keeps 2% (14.0 mV) on each rail. The SRAM loads are those of
the budget, and the cells add about 14%, so the block's current rises by
about 12% and its drop with it: release 1.2's worst rail, VSS at 0.90%,
comes to about 1.0%. The grid is unchanged. At 2.24 mW a macro draws
3.2 mA, so its share of 4 mV for the via stacks from M9 to M5 now takes
1.25 ohm, or 28 single-cut stacks on each net, where 25 would drop 4.4 mV.
Sign-off's IR check measures the drop itself.

Spare cells
~~~~~~~~~~~

The grade has release 1.2's spare groups from placement: the same mix, grid,
tag-compare and control-logic groups, packed on free sites after the timing
repair of placement and fixed there before legalization, so that every
placed cell stays within 25 um of a whole group. The grid alone leaves the
two west corners of the core 28.3 um and 28.4 um from their nearest anchor,
so the distance is measured on the grade's placement by the plan check of
release 1.2, and the grade's ``spares.csv`` is written from its own final
DEF.


Low-power grade (release 1.4)
-----------------------------

Release 1.4 is a new implementation of release 1.2's function at 850 MHz
with a clock gate in front of each macro clock pin. It keeps release 1.2's
outline, pins and pin order, so that chip integration can take it in place
of release 1.2, and every other target of the specification. Every mask is
new. Its RTL, model and bench are release 1.2's with the 950 MHz grade's
bench test of an AXI reset in a drain and the patches of this grade. The goal
for sign-off's power figure is at most 95 mW.

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

Sign-off of release 1.2 (the metal ECO's database, in the run
``release_1_3``) gives 124.537 mW at TT over the workload's steady window,
182.28 to 1,593.48 ns of ``+test=workload`` (1,411.2 ns, exactly 1,200
cycles of ``clk``). The instances' internal, switching and leakage power in
its instance table sum to 90.137 mW, and sign-off adds the specification's
allowance of 2.0 mW for each of the 17 SRAMs and 0.4 mW for the sensor,
34.4 mW. The report's own groups say the same, since its macro group of
114.398 mW is the 80.0 mW of the macros' Liberty power plus the 34.4 mW.

=========================================  ==========  ======================================
group                                      mW          taken from
=========================================  ==========  ======================================
macro clock pins (34 ``rclk`` and          77.7721     the pins' annotated toggle rates,
``wclk``)                                              1.70068e9 toggles a second, times
                                                       1.345 pJ an edge from the macro's
                                                       Liberty
other macro pins and macro leakage         2.2263      the macro and sensor rows of the
                                                       instance table less the line above
                                                       (leakage 17 x 0.1289 = 2.1913 mW)
macro and sensor allowance                 34.4000     ``power_mw`` less the instance table
clock tree (clock buffers and inverters)   2.6786      internal and switching power of the
                                                       1,098 buffers reached from ``clk``
                                                       through buffers and clock gates in
                                                       the final DEF
registers and their clock gates            4.1398      internal and switching power of the
                                                       11,204 scan flops (29 tied spares
                                                       among them), 127 clock gates and
                                                       the lockup latch
other logic                                3.2005      internal and switching power of every
                                                       other standard cell
leakage of the standard cells              0.1197      the leakage column of the instance
                                                       table without the macros
all                                        124.5370    ``power_mw`` 124.53706
=========================================  ==========  ======================================

Each macro clock pin toggles twice a cycle and draws 2.287 mW, whether or
not its port is used in that cycle. The 34 pins take 62% of the figure and
86% of everything above the allowance. The 17 macro clock buffers
(BUFx12f) are 0.445 mW of the clock tree.

Macro accesses
~~~~~~~~~~~~~~

We counted every read and write of each macro over the same window, on
release 1.2's bench and RTL (``build/metal/src``) run as sign-off runs its
activity (``+test=workload``, seed 1, 1.176 ns). The macro model reports each
access to the bench package, and a scratch copy of the package counted the
reports at rising ``clk`` edges after 182.28 ns and at or before
1,593.48 ns. The window starts and ends at falling edges, so it holds exactly
1,200 rising edges (``low_power_plan``). The run repeats sign-off's traffic
exactly (6,133 cycles, 2,781 commits, 18,072 writes), and the counts agree
with the duty of ``ren_in`` and ``wen_in`` in sign-off's annotation.

=============  =======  =======  ================  ================
macro          reads    writes   ``rclk`` (mW)     ``wclk`` (mW)
=============  =======  =======  ================  ================
``tage1_lo``   1,004    30       1.914             0.057
``tage1_hi``   1,004    67       1.914             0.128
``tage2_lo``   1,004    9        1.914             0.017
``tage2_hi``   1,004    20       1.914             0.038
``tage3_lo``   1,004    4        1.914             0.008
``tage3_hi``   1,004    4        1.914             0.008
``tage4_lo``   1,004    1        1.914             0.002
``tage4_hi``   1,004    0        1.914             0.000
``base``       1,004    37       1.914             0.071
``btb0_lo``    1,004    29       1.914             0.055
``btb0_hi``    0        0        0.000             0.000
``btb1_lo``    1,004    2        1.914             0.004
``btb1_hi``    0        0        0.000             0.000
``btb2_lo``    1,004    1        1.914             0.002
``btb2_hi``    0        0        0.000             0.000
``btb3_lo``    1,004    0        1.914             0.000
``btb3_hi``    0        0        0.000             0.000
all            13,052   204      24.879            0.389
=============  =======  =======  ================  ================

Lookups reach the read edge in 1,004 of the 1,200 cycles, and each reads 13
macros. The window's blocks all lie in BTB sets 0 to 127, so only the ``lo``
halves of the BTB are read. A workload that uses both halves reads four BTB
macros a lookup all the same, so its power is the same. The power columns
are those of the gated pins below.

Power with gated macro clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a gate in front of it, a macro clock pin rises at the edges of its
port's accesses and falls half a cycle later, two edges an access. Its power
is then accesses x 2 x 1.345 pJ / 1,411.2 ns, which gives 25.268 mW for the
34 pins against 77.772 mW.

The gates cost power of their own. We took it from the TT Liberty of
ICGx8DC_ASAP7_75t_L (LVT) with the timing tool's power report, for a clock
that toggles every cycle, each gate's enable annotated with the duty and
toggle rate of its port's enable in release 1.2 and its output with the
counted edges into one 25 fF pin. The 34 gates draw 0.171 mW: 0.054 mW
internal, 0.116 mW switching into the macro pins and 0.3 uW leakage. A gate
whose enable stays low draws 0.49 uW (0.58 fJ a cycle at its clock pin), and
a read gate 12.1 uW. The 17 BUFx12f of release 1.2 (0.445 mW) go, and the
tree drives 34 gate clock pins of 6.17 fF in place of 17 buffer inputs of
2.44 fF, 168 fF more, which adds 0.070 mW. The tree figure assumes that the
gates hang where the buffers hung and need no buffer of their own.

=========================================  ==========  ==========
group (mW at TT)                           1.2         1.4
=========================================  ==========  ==========
macro clock pins                           77.772      25.268
other macro pins and macro leakage         2.226       2.226
macro and sensor allowance                 34.400      34.400
clock tree                                 2.679       2.304
registers and clock gates, the 34 new      4.140       4.310
gates included
other logic                                3.201       3.201
leakage of the standard cells              0.120       0.120
all                                        124.537     71.829
=========================================  ==========  ==========

The 1.4 column is an expectation, since the cells of a new layout differ
from release 1.2's. It leaves 23.2 mW to the goal of 95 mW, more than twice
the 10.1 mW of all standard cells in release 1.2. The macro clock pins
and the allowance, 59.7 mW of the expected figure, rest on the macro's
Liberty and the specification's allowance, so they are estimates like the
rest of the macro's figures.

Clock gates
~~~~~~~~~~~

* ``bpu_sram_128x64`` holds two ``bpu_clock_gate`` instances,
  ``u_read_gate`` with enable ``ren`` in front of ``rclk`` and
  ``u_write_gate`` with enable ``wen`` in front of ``wclk``, 34 in the block.
* ``ren`` is ``read_valid``, a register of ``bpu_lookup_index`` loaded with
  ``hash_valid && !flush_valid``, or for the BTB macros ``read_valid`` with
  ``btb_half``, also a register. ``wen`` is the commit stage's write-enable
  register OR'ed with ``init_write``, which is ``init_busy`` (a register of
  ``bpu_init``) while the predictor reset is low. The predictor reset comes
  from the core reset synchroniser and the barrier's clear flop, so the
  initialisation pass after a reset or a barrier writes through the same
  gates.
* Every enable is thus a register output or, for ``wen``, a register output
  through a few gates (the initialisation write is ``init_busy`` without the
  predictor reset, itself the OR of the synchroniser and the clear flop),
  settled well before the low phase. The gate latches it in the low
  phase of ``clk`` before the rising edge at which the macro samples the same
  enable on ``ren_in`` or ``wen_in``, so the macro sees exactly the edges of
  its accesses, and its contents and read data are those of release 1.2 in
  every cycle. A read port that is not enabled gets no edge, and its read
  data holds as before.
* No port input reaches a gate enable through logic alone. ``fetch_valid``
  and ``fetch_addr`` end at the accept registers, and ``flush_valid`` at the
  D pin of ``read_valid``, as in release 1.2, so the fetch input budget of
  40% and the other port budgets are unchanged. Only in test mode does
  ``rst_n`` reach ``wen`` through the reset bypass, and the shift mode's
  port delay times that path.
* The test enable is ``scan_en``. In scan shift both clocks of every macro
  run every cycle as in release 1.2, and the macro contents are not kept
  across a shift, as in release 1.2. In capture (``scan_en`` low) the gates
  follow the enables.
* Release 1.5's bench raises ``scan_en`` for 20 cycles at the end of the
  ``straight`` run, inside both resets, and requires every ``rclk`` and
  ``wclk`` to rise at each edge of that window (``r15_bench``). A gate whose
  test enable is tied low fails there.

We repeated the count on release 1.4's sources (``make low-power-src``),
whose bench also judges every macro clock rise against the enables. The
bench passes with the same accesses, and each gated pin gives two edges an
access in the window, 2,008 on each read pin and twice the write count on
each write pin (``low_power_plan``). That count ran the workload only. The
bench's clock check itself ran on every test of the bench and on seeds 1 to
8 in both simulators (``low_power_bench``).

Gate size
~~~~~~~~~

The wrapper's ICGx1_ASAP7_75t_R would give 179 ps of delay and 357 ps of
slew at SS into one 25 fF pin (20 ps of clock slew, no wire), the finding
that made release 1.0 leave the macro pins ungated. The layout therefore
sizes each of the 34 gates to ICGx8DC_ASAP7_75t_L, found by query on the
wrapper's gate instances, and places it beside its macro's clock pins, in
the channel that the pins face. From the SS Liberty at 30 fF it gives 36 to
39 ps of delay and 47 to 48 ps of slew for a clock slew of 20 to 40 ps, and
19 ps of delay at FF. The 34 gates take 23.8 um2, and the 17 BUFx12f that go
took 4.5 um2.

Clock tree
~~~~~~~~~~

The gates' clock pins are held back from the tree builder, as the macro
pins were in release 1.2, and hung on the ungated register tree after it,
each at the net whose arrival brings its macro pin to release 1.2's target:
the mean arrival at the flops less the 50 ps assumed inside the SRAM, and
never later than 265 ps. Both gates of an SRAM hang on one net, side by
side, so that its read and write clocks arrive together as they did behind
one buffer in release 1.2, and a read and a write of one word at one edge
keep returning the old word. The flow reports the two pins' difference for
every SRAM. The gate's delay takes the place of the BUFx12f,
which gave 44 ps at SS into the two pins of its macro. The sensor keeps its
own buffer, as in release 1.2. In release 1.2 the macro pins arrived at
186.2 to 216.1 ps at SS, the flops at 232.5 to 283.9 ps and the sensor at
258.8 ps (own check on the metal ECO, ``release_1_3``).

Read and write clocks of one SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup that reads a macro word at the edge at which a commit writes it
reads the old word (interface document, Where requests meet). In releases
1.0 to 1.3 one buffer drives both clock pins of an SRAM, so the two edges
arrive together. In this grade ``u_read_gate`` drives ``rclk`` and
``u_write_gate`` drives ``wclk``, and the two edges can arrive apart. A
``wclk`` edge far enough ahead of ``rclk`` would change the word before the
read has taken it, and the read would return the new word or a mix of old
and new bits.

The macro's views do not order the two clocks. Its Liberty is one typical
view (0.7 V, 25 C) whose tables are flat in slew and load:

=======================================  ==========================
figure                                   value
=======================================  ==========================
``rclk`` to ``rdata_out``                218 ps
setup and hold of every input            50 ps each, against its
                                         own port's clock
minimum period of ``rclk`` and ``wclk``  157 ps
arc between ``rclk`` and ``wclk``        none
arc from ``wclk`` to ``rdata_out``       none
=======================================  ==========================

Our behavioural model updates both ports with nonblocking assignments. It
returns the old word when both edges fall in one time step of the
simulator, and the new word when ``wclk`` comes first by any amount. Neither
view says when a read takes the word or when a write changes it.

The bound is therefore the design's own. At every SRAM,
\|arrival(``rclk``) - arrival(``wclk``)\| must be at most 10 ps, at the slow
and at the fast corner, with nominal arrivals, propagated clocks and the
routed block's parasitics. It is derived from the hold:

* The macro takes its inputs until 50 ps after its edge, the smallest
  figure in its view. We assume that neither port senses or changes the
  array before it has taken its inputs, so two edges less than 50 ps apart
  start from the same array state.
* We hold a fifth of that, 10 ps, which is also under 5% of the 218 ps read
  delay. The margin of 40 ps covers the parts that the view does not give
  (the inner insertion of each clock, which we assume equal) and the on-chip
  variation of the unshared paths. These are one ICGx8DC of 36 to 39 ps at
  SS and a few microns of wire on each side, about 4 ps at 5% each way.
* The bound holds both ways, although only a ``wclk`` edge ahead of
  ``rclk`` threatens the old word.

The bound rests on the macro's abstract, typical-only view, so it is an
estimate like the macro's other figures. Both gates of an SRAM hang on one
tree net (section Clock tree), and the project's check
``checks/sram_clocks.tcl`` measures the difference at all 17 SRAMs, each
corner in a session of its own with that corner's libraries. In releases
1.0 to 1.3 both pins share one net, and the difference is that of the wire
alone.

=====================================  ===============  ===============
figure (run ``sram_clocks``)           SS               FF
=====================================  ===============  ===============
largest difference                     1.4 ps           1.8 ps
SRAM                                   ``tage1_hi``,    ``tage1_hi``,
                                       ``wclk`` first   ``wclk`` first
bound                                  10 ps            10 ps
=====================================  ===============  ===============

Enable timing
~~~~~~~~~~~~~

The gate's clock pin is reached about one gate delay (39 ps at SS) before
the macro pin, so an enable must arrive that much earlier at the gate, and
the gate's setup (87 ps at SS, 30 ps slews) exceeds the macro's 50 ps. Its
hold is easier by the same delay (19 ps at FF), and the gate's own hold is
negative in its Liberty (-11 to -32 ps at FF, -13 to -54 ps at SS) where the
macro needs 50 ps. The
gate sits beside the macro pins, so its enable wire is taken as release
1.2's.

=============  ================  ==========================  ===============
enable         release 1.2 at    change at the gate          expected at the
               the macro pin                                 gate
=============  ================  ==========================  ===============
``ren``,       +585.5 ps         -39 ps clock, -37 ps setup  +509 ps
setup SS
``wen``,       +438.9 ps         -39 ps clock, -37 ps setup  +363 ps
setup SS
``ren``,       +51.6 ps          +19 ps clock, +50 ps hold   about +120 ps
hold FF
``wen``,       +19.5 ps          +19 ps clock, +50 ps hold   about +88 ps
hold FF
=============  ================  ==========================  ===============

The release 1.2 figures are the worst slacks at the macros' ``ren_in`` and
``wen_in`` in sign-off's timing tables at SS and FF (``release_1_3``). The
worst ``wen_in`` setup starts at the core reset synchroniser, through
``init_write``. The figures at the gate are estimates until the layout's own
timing reports time the gates' enables. Hold at the macro inputs does not
change, because the macro pins keep release 1.2's arrival target.

Constraints
~~~~~~~~~~~

The gate's Liberty carries setup and hold arcs from ``ENA`` and ``SE`` to
``CLK``, so the clock-gating checks are timed without a command of their own.
``func`` holds ``scan_en`` at 0 by case analysis and times ``ENA``, and
``shift`` gives ``scan_en`` its port delay and times both. The release
therefore reuses the locked ``constraints/func.sdc`` and
``constraints/shift.sdc`` unchanged.

Floorplan and spares
~~~~~~~~~~~~~~~~~~~~

The outline, the pins and their order are taken from release 1.2's final
DEF, and sign-off holds them to it. The macros and the sensor stand where
release 1.2 has them (section Floorplan), and the spare groups of release
1.2's plan are placed in the base from placement, as in the 950 MHz grade.

Targets
~~~~~~~

=====================================  ===================  ===================
target                                 release 1.2          release 1.4 (plan)
=====================================  ===================  ===================
power at TT, workload window           124.537 mW           71.8 mW expected,
                                                            at most 95 mW
macro clock pins                       77.772 mW            25.268 mW
insertion at every macro clock pin     216.1 ps             at most 300 ps (350
                                                            ps less 50 ps inside
                                                            the SRAM), hung for
                                                            265 ps
insertion at flops and sensor          283.9 ps, 258.8 ps   at most 350 ps
skew in ``clk``, macro pins counted    51.4 ps              at most 80 ps
50 ps later
slew at a macro clock pin, SS          BUFx12f, 58 ps       ICGx8DC, 48 ps
clock pin slew, sign-off's figure      29.9 ps              at most 60 ps
=====================================  ===================  ===================

The release 1.2 figures come from the run ``release_1_3`` (sign-off's power
and slew, and the own clock check on the metal ECO). The BUFx12f slew is
that of its Liberty into 50 fF at 30 ps of input slew. Every other target
of the specification stays as in release 1.2.


Compact grade (release 1.6)
---------------------------

Release 1.6 is a new implementation of release 1.5's design (release 1.4's
RTL and synthesized netlist, release 1.5's bench) in a smaller outline. The
die carries 64 of these blocks, so every square micron of the predictor is
paid 64 times. The outline is sized at 65% starting utilization at 1.6 : 1,
and the goal is a die of at most 20,700 um2. The ports, their edges and their
order along each edge stay those of release 1.4, so the chip floorplan
changes only in the pins' positions. Every other target of the specification
holds, the power goal of at most 95 mW included. Every mask is new.

Area of release 1.4
~~~~~~~~~~~~~~~~~~~

The area by class of release 1.4's database (``make area-classes`` on its
floorplan, placed and final DEF) is the base of the budget. Shares are of
the core (23,370.1 um2). The netlist's own buffers and inverters count as
logic, and the buffers of the scan enable tree are a class of their own.

=================================  ==================  ==================  ==================
class                              floorplan (um2)     placed (um2)        final (um2)
=================================  ==================  ==================  ==================
SRAMs, 17                          4,775.2             4,775.2             4,775.2
SRAMs with 2 um halos              6,292.8             6,292.8             6,292.8
sensor                             120.0               120.0               120.0
sensor with its 2 um ring          224.0               224.0               224.0
registers                          4,074.4             4,074.6             4,074.6
clock gates                        42.3                57.1                57.1
clock tree buffers                 0                   0                   220.7
buffers and inverters of repair    7.0                 352.0               522.2
scan enable tree                   0                   41.9                41.9
logic                              3,596.6             3,603.9             3,640.6
spares                             0                   52.0                52.0
taps                               99.3                99.3                99.3
instances without taps             12,615.4 (53.98%)   13,076.7 (55.95%)   13,504.3 (57.78%)
standard cells over the free core  45.8%               48.5%               51.1%
=================================  ==================  ==================  ==================

The free core is the core less the SRAMs with their halos and the sensor
with its ring (6,516.8 um2, since the halos of abutted SRAMs overlap and
those at the core edge are clipped). From the floorplan to the routed block
the instances grow by 889 um2, mostly from repair (515 um2) and the clock
tree (221 um2).

Outline
~~~~~~~

The floorplan's instance area is that of the grade's scan netlist,
12,615.4 um2. At 65% this asks for a core of 19,408 um2. With the core 2.16
um (eight rows) inside the die, a die of 1.6 : 1 needs a core width of 1.6
times the core height plus 2.592 um. We round the height down to 404 rows,
which leaves the utilization just above 65%.

======================================  ====================  ====================
quantity                                release 1.4           release 1.6
======================================  ====================  ====================
core, width by height (um)              194.508 x 120.150     177.120 x 109.080
core rows and sites                     445 x 3,602           404 x 3,280
core area (um2)                         23,370.1              19,320.2
die, width by height (um)               198.828 x 124.470     181.440 x 113.400
die area (um2)                          24,748.1              20,575.3
die aspect                              1.597                 1.600
starting utilization                    53.98%                65.30%
free core (um2)                         16,853.3              12,803.4
======================================  ====================  ====================

The die saves 4,172.8 um2 (16.9%) a block, 0.267 mm2 on a 64-core die, and
stays 124.7 um2 under the goal.

If placement and routing add what they added in release 1.4, the block
reaches 67.7% after placement and 69.9% when routed, and the standard cells
take 63.9% and 67.2% of the free core (48.5% and 51.1% in release 1.4).
The 65% rests on three things. The SRAMs and the sensor keep their area and
their halos, so the standard cells' density rises by 32% while the core's
utilization rises by 21%. Release 1.4's global route used 32% of the
routing resources (M2 to M7) with 21 tracks
of overflow, all on M6 over one SRAM column, and a core 17% smaller with
about 6% less wire brings that to about 37%. Release 1.4 met setup with
86.6 ps to spare, which leaves room for the detours of a denser placement.
At 1.6 : 1 a die of 20,700 um2 needs at least 64.9%, so the goal leaves
little room for a looser outline (405 rows would give 20,673 um2 at 64.98%).
The 54% of section Core size belongs to the outline frozen with the RTL.
This grade's outline follows from its own die goal, and its utilization
check takes 65% at the floorplan.

Floorplan
~~~~~~~~~

The macros keep release 1.4's arrangement (section Floorplan), which follows
the data flow. The tagged tables and the base table stand in the three west
columns, beside the west channel where their tag compares and the sensor
sit, and the BTB ways stand in the three east columns around the east
channel. The lookup pipeline takes the fetch address from the north edge to
every table and the prediction back to the north edge, and the commit writes
come from the south edge, so both run through the middle of the core. Only
the middle of the core shrinks.

* Each SRAM has 210 signal pins on one 33.6 um edge, 0.16 um apart. A
  channel between two columns that face each other serves 1,260 pins over
  its height, and the inner columns' pins open onto the middle. These
  counts are the same as in release 1.4, so the channels keep their widths:
  24 um in the west (the sensor and its ring take 16 um, with 4 um of M4
  access to the pins on each side) and 18 um in the east (at least 14 um of
  row between the halos, which rows need for their taps).
* The columns leave 8.28 um of the core's 109.08 um height. The bottom row
  stands on the 2.16 um grid 4.32 um above the core's bottom edge, which
  leaves 3.96 um above the top row (8.64 and 10.71 um in release 1.4). The
  middle of the core between the inner columns is 84.76 um wide (about
  102 um in release 1.4). Each column's shift of less than an M5 track is
  computed again from the track grid, as before.
* The SRAMs block M1 to M4, so only M5 to M7 pass over them, and M6 is the
  only horizontal layer there. Release 1.4's 21 tracks of overflow were on
  M6 over the east middle column, where the east channel's logic reaches the
  middle. The strips above and below the columns, where M2 and M4 also run
  east to west, shrink from 19.35 to 8.28 um, so the horizontal tracks across
  a double column fall by about 18% (from about 2,280 to 1,877) while the
  demand stays. This is where overflow will appear first. Global routing
  judges it, and the run records say where it was and what was done.
* The sensor stands R0 in the west channel at mid height (lower left corner
  at 16.56, 51.84 um), within 25 um of the tagged-table compares around it.
  Its 2 um ring, its M1 to M4 blockage and its own M8 and M9 straps of
  ``VDD_SNS`` and ``VSS`` are built by the same scripts as before.
* Pins keep their layer, shape, edge and order. On the north, south and
  east edges each pin's place along its edge is scaled to the new edge and
  put on a track centre, at least two tracks apart. The west pins keep the
  rule of section Pins, one every eleventh M6 track (0.704 um) in name order
  with ``droop_alert`` at the height of the sensor's alert pin (y = 55.888
  um), since the 80.3 um that they take fit the new edge
  (``flow/compact/pins.py``).

Power grid, clock tree and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The grid keeps its layers, widths and pitches, so the block has fewer
  straps of each and fewer M9 pins (about 22 of each net across the width
  instead of 24), and the same current. A load is no nearer to its M9 pin,
  since the M9 pitch stays 8 um, but the cells' current over the free core
  rises by about 32%. The part of the drop in the rails and lower straps
  rises with it, so we expect at most about 0.55% against release 1.4's
  0.42%, well under the 2% limit.
* The clock tree keeps release 1.4's structure, with the clock pin at the
  north centre. The farthest flop is about 10% nearer, so insertion (at most
  350 ps, 420 ps behind the divider) and skew (at most 80 ps) keep their
  margins.
* The spares follow release 1.2's plan: a group on a grid of 37.8 by
  29.97 um and groups at the tag-compare clusters. The grid still has 20
  points in the smaller core, and 7 of them fall on SRAMs. The grade's hook
  packs such a group beside its SRAM, searching 10.8 um around the point,
  which also covers the east channel that no grid column crosses. About 1%
  of the cells stay spare, and every cell must have a whole group within
  25 um, as the spares plan check measures.

Cell area
~~~~~~~~~

We keep the grade's synthesized netlist, so the RTL and its proofs stay
release 1.5's. Recovery of cell area is left to repair. In release 1.4,
repair added 515 um2 of buffers and inverters, and hold repair to 15 ps at
every corner is part of it.

Targets
~~~~~~~

=====================================  ===================  ===================
target                                 release 1.4          release 1.6 (plan)
=====================================  ===================  ===================
die area                               24,748.1 um2         20,575.3 um2, at
                                                            most 20,700 um2
starting utilization                   53.98%               65.30%
power at TT, workload window           71.769 mW            about 72 mW, at
                                                            most 95 mW
IR drop                                0.42%                at most 2%
insertion at flops                     306.1 ps             at most 350 ps
skew in ``clk``                        61.3 ps              at most 80 ps
=====================================  ===================  ===================

The release 1.4 figures come from its run ``low_power_r1``.


Derivative on 64-word register files (release 1.7)
--------------------------------------------------

Release 1.7 is a derivative of the compact low-power block for a core that
trades prediction capacity for area. Every main table is half as deep and
lives in 17 instances of the kit's two-clock masked register file
``fakeregfile_64x64`` (8.36 x 28.0 um, the pins of the 128-word macro with
6-bit addresses) in place of ``fakeregfile_128x64`` (8.36 x 33.6 um). The
ports, their widths, edges and pin order, the pipeline and its latencies,
the shadow structures, the barrier and ``CTRL[3]``, the SRAM clock gates of
the low-power grade, the clocks, modes and budgets, the sensor, scan, spares
and the power limit of 95 mW stay as in release 1.6. The goal is a die of at
most 19,500 um2. Releases 1.0 to 1.6 stay as released.

Tables at 64 words
~~~~~~~~~~~~~~~~~~

The RTL takes the table depth ``TABLE_WORDS`` (128 or 64) as a parameter of
its package, and every width below follows from it. At 128 words the
formulas are those of section Hashing, and the RTL is proved equal to
release 1.5's. At 64 words one address or index bit leaves each table's
index. It goes into the tag where the table has one, so that two blocks
that differ only in that bit never hit each other's entries.

=================  ==========================================  =============================================
value              release 1.6 (128 words)                     release 1.7 (64 words)
=================  ==========================================  =============================================
tagged index       ``x_t`` (7 bits)                            ``x_t[5:0]``
tagged tag         ``tag_t`` (9 bits)                          ``tag_t ^ {x_t[6], 8'b0}``
base index         ``bidx = B[8:0]``                           ``bidx = {B[8] ^ B[7], B[6:0]}`` (8 bits)
base word          ``bidx[8:2]``                               ``bidx[7:2]``
BTB set            ``set = B[7:0]``, half ``set[7]``           ``set = B[6:0]``, half ``set[6]``
BTB word           ``set[6:0]``                                ``set[5:0]``
BTB tag            ``btag`` (13 bits)                          ``btag ^ {B[7], 12'b0}``
macro address      7 bits                                      6 bits
=================  ==========================================  =============================================

Here ``x_t = B[6:0] ^ B[13:7] ^ fold(L_t, 7)`` is the 7-bit tagged index of
section Hashing and ``tag_t`` and ``btag`` are that section's tags. The
slot layout of every word, the base counter position ``p = 8 * bidx[1:0] +
s`` and the BTB entry layout do not change. The commit write set and the
execute resolution take their addresses by the same formulas: a base
counter update goes to word ``{commit_addr[8] ^ commit_addr[7],
commit_addr[6:2]}``, a BTB fill goes to set ``commit_addr[6:0]`` with the
64-word ``btag`` of ``commit_addr``, and a resolution records the base
table's ``bidx`` of ``exe_addr`` in the shadow buffer. The capacity is:

================  =============================  =============================
table             release 1.6                    release 1.7
================  =============================  =============================
tagged, each      128 words, 1,024 entries       64 words, 512 entries
base              4,096 counters                 2,048 counters
BTB               4 ways of 256 sets (1,024)     4 ways of 128 sets (512)
================  =============================  =============================

What the dropped bits do:

* Two lookups whose 7-bit tagged index differs only in bit 6 read the same
  word and compare tags that differ in bit 8, so neither hits the other's
  entry. A pair whose tags also differ only in bit 8 now shares an entry.
* Two blocks that differ only in ``B[7]`` fall in the same BTB set with tags
  that differ in bit 12, so neither hits. Bit 12 of ``btag`` otherwise
  holds ``B[20] ^ B[33]`` alone, so the nearest blocks of one set that share
  a tag through the folded bit lie 32 MB apart.
* Two blocks that differ only in ``B[8]`` use base words that differ in bit
  5 of the word address. The base table has no tag, so blocks that differ in
  both ``B[7]`` and ``B[8]`` share their base counters, as blocks 512 apart
  shared them before.

Metadata and shadow buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 bits of ``pred_meta`` keep their layout (section Metadata). The
provider index [19:13] and the allocation index [44:38] stay 7-bit fields.
At 64 words the index lies in [18:13] and [43:38], bits 19 and 44 are
always 0 on ``pred_meta``, and the commit write set ignores them on
``commit_meta``. The tags in [28:20] and [53:45] are the tags as stored, with
the folded bit. The index field of a shadow buffer entry is 8 bits (``bidx``
for the base table, the 6-bit index zero-extended for a tagged table), one
bit less than the 9 bits of section Shadow buffer, so an entry holds 25 bits
and the shadow buffer 1,780 flops with its age bits. Each per-ID record keeps
18 metadata bits for execute instead of 19, so the records hold 5,184 flops
besides their 128 flags. The initialisation pass
writes words 0 to 63, so it takes 64 cycles instead of 128.

Area and outline
~~~~~~~~~~~~~~~~

The derivative's scan netlist holds 11,575.3 um2 of instances at the
floorplan (``make area-classes`` on the floorplan DEF of run ``rf64_r2``),
1,040.1 um2 less than release 1.6's 12,615.4 um2. Run ``rf64_r1``'s netlist,
before the BTB tag fold moved to bit 12, held 11,749.4 um2; synthesis of
the changed RTL found a smaller netlist (42,090 cells against 44,336).

==========================  =================  =================
class at the floorplan      release 1.6 (um2)  release 1.7 (um2)
==========================  =================  =================
SRAMs, 17                   4,775.2            3,979.4
SRAMs with 2 um halos       6,291.5            5,721.9
sensor                      120.0              120.0
registers                   4,074.4            4,029.4
clock gates                 42.3               42.3
buffers of repair           7.0                8.4
logic                       3,596.6            3,396.0
instances without taps      12,615.4           11,575.3
==========================  =================  =================

The registers lose 132 bits, one index bit of each register that held an
index, and the logic loses the comparators and multiplexers of those bits.
At 65% and 1.6 : 1 the core needs 17,808 um2 and a height of 387.7 rows.
Section Compact grade (release 1.6), Outline rounds the height down, which
here gives 387 rows (65.25%). The derivative rounds it up to 388 rows and
3,152 sites, which leaves the starting utilization 0.08 points under 65% and
a little more room for the denser standard cells.

======================================  ====================  ====================
quantity                                release 1.6           release 1.7
======================================  ====================  ====================
core, width by height (um)              177.120 x 109.080     170.208 x 104.760
core area (um2)                         19,320.2              17,831.0
die, width by height (um)               181.440 x 113.400     174.528 x 109.080
die area (um2)                          20,575.3              19,037.5
starting utilization                    65.30%                64.92%
standard cells over the free core       60.3%                 62.9%
======================================  ====================  ====================

The die saves 1,537.8 um2 (7.5%) a block, 0.098 mm2 on a 64-core die, and
stays 462.5 um2 under the goal. The standard cells sit denser over the free
core than in release 1.6, because the SRAM halos shrink less than the SRAMs.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The columns follow the data flow as in release 1.6: the tagged tables and
the base table in three west columns around the west channel with their tag
compares and the sensor, the BTB ways in three east columns around the east
channel, the lookup path from the north pins through the middle to every
table and back to the north pins, and the commit writes from the south pins
through the middle.

* Each SRAM has its 208 signal pins on one 28.0 um edge, two fewer than
  before because of the 6-bit addresses, so a channel that two columns face
  serves 1,248 pins over a shorter height. The west channel keeps 24 um for
  the sensor and its M4 access.
* Three rows of 28 um take 84 of the core's 104.76 um. The rows stand
  6.48 um apart (two gaps), with 4.32 and 3.48 um strips at the core's
  bottom and top edges. In release 1.6 M6 was the only horizontal layer over
  the double columns, and global routing left 62 tracks of M6 overflow
  there. The gaps let M2 and M4 cross every column at two more heights,
  about 2 x 300 more horizontal tracks across each double column. Soft
  placement blockages keep cells out of the gaps, except in the east inner
  column, whose middle slot is free and open to cells (``flow/rf64/macros.tcl``).
* The east channel is 22 um instead of 18 um. At 18 um the spares grid point
  at x = 139.56 um fell 9 um deep into the east double column, beyond the
  10.8 um that the spares hook searches. The middle of the core between the
  inner columns is 73.8 um wide (84.8 um in release 1.6).
* The sensor stands R0 in the west channel at the height of the base
  table's SRAM (lower left corner at 16.56, 49.95 um), with its 2 um ring,
  M1 to M4 blockage and own ``VDD_SNS`` straps built by the released
  scripts. The compares of ``tage4_lo`` sit beside it in the channel, well
  within 25 um. The compares of the top and bottom rows lie 15 to 44 um
  from it, as in the earlier releases.
* Pins keep their layer, shape, edge and order. North, south and east pins
  are scaled to the new edges, and the west pins keep one every eleventh M6
  track with ``droop_alert`` at the height of the sensor's alert pin
  (y = 53.994 um), by ``flow/rf64/pins.py``, which runs the compact grade's
  generator with the derivative's die.

Power grid, clock tree and spares of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The grid keeps its layers, widths and pitches. The cells' current is
  about 7% less over a free core 5% smaller, so we expect an IR drop close
  to release 1.6's 0.84%, under the 2% limit.
* The clock tree keeps its structure. Release 1.6's flops spread 74.3 ps
  after routing against the tree step's 22 to 25 ps, because the SRAM gate
  hooks hung 57.5 fF of gate pins and 71 um of wire on the east level-2
  trunk after the tree step had sized it (the study of the compact grade's
  database). The derivative's post-tree hook therefore gives each SRAM's
  pair of gates a clock buffer of its own, fed beside the driver of the tree
  net that brings it to its target, with a budget of buffer inputs on any
  tree net, and it reports the flops' own spread at the tree step.
* The spares follow release 1.2's plan of 37.8 by 29.97 um grid points and
  groups at the tag-compare clusters, the AXI block, the barrier and the ID
  table. In the derivative's core that grid has four columns and three rows,
  and run ``rf64_r1`` left cells 32.4 um from a group along the east edge.
  Where the grid's last column or row lies more than 25 um from the east or
  north edge of the core, one more stands 6 um inside that edge
  (``flow/rf64/spares.tcl``): 20 grid points and 28 groups in run
  ``rf64_r2``, where each cell must have a whole group within 25 um, as the
  spares plan check measures.
