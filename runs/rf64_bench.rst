Release 1.7 bench: the reference model and the bench at 64 words
=================================================================

The derivative's reference model and bench are release 1.5's with two
patches, ``eco/rf64/model.patch`` and ``eco/rf64/tb.patch``, applied after the
RTL patches. The model takes the table depth as a parameter,
``TABLE_WORDS`` (128 by default), and the bench package sets it to 64 and
passes it to the model. Both follow the design plan's section Derivative on
64-word register files (release 1.7) and the derivative's paragraph of the
interface document's section Ports.

The model
---------

Every formula that depends on the depth takes it from the parameter:

* the tagged word is ``x_t[5:0]``, and ``x_t[6]`` goes into tag bit 8
* the base index is ``{B[8] ^ B[7], B[6:0]}``, for lookups, counter writes
  and the base entries of the shadow buffer
* the BTB half is ``B[6]``, the word ``B[5:0]``, and ``B[7]`` goes into BTB
  tag bit 12
* the commit write set takes its tagged words from bits [18:13] and [43:38]
  of ``commit_meta`` and ignores bits 19 and 44
* the initialisation pass writes words 0 to 63, and the readies rise after it.

At 128 words every formula is release 1.5's. Release 1.5's bench, unchanged,
passed with the patched model on release 1.5's RTL (``build/r15/src`` with the
model replaced) in 120 of 120 runs: its 12 runs on seeds 1 to 5, in the
simulator and in Verilator.

The bench
---------

The places that held 128 now follow the package's ``TABLE_WORDS``:

* the write set that the bench expects from each commit beat (base word,
  tagged word from the metadata, BTB half, word and tag)
* the initialisation pass, checked word by word with ``17 * WORDS`` writes,
  and every count of cycles that rests on it: the first ready 66 cycles
  after the release of ``rst_n`` (130 at 128 words), a barrier's refill from
  d+2 to d+65 and both readies high in d+66, and the STATUS sweep of the
  ``axi`` run
* the check that every macro word of the model is zero after a barrier.

Every prediction is also checked for ``pred_meta[19]`` and ``pred_meta[44]``
at 0. The macro clock monitor of the low-power grade now lives in the 64-word
macro model, and the bench still requires 17 monitors. On the derivative the
``straight`` run's ``scan_en`` step printed::

  scan_en step: high from cycle 916 for 20 cycles, macro clock edges judged 340, read pulses 340, write pulses 340

Two directed cases are new, each run as the second test of a run, since the
sign-off takes twelve runs at most: ``+test=multi_branch +then=alias64`` and
``+test=loop +then=last_word``. After the reset one lookup on the path finds
no branch and leaves the history at zero, and every later lookup of the case
is off the path, so the bench computes each index and tag from the block
alone. The cases keep a log of every macro read and write and check the pins
directly, besides the model's comparison. Both need 64-word tables and end
with ``BENCH FAIL`` at another depth.

``alias64`` (178 direct checks):

* Blocks ``0x5_1A3C`` and ``0x4_30A9`` differ in full tagged index bit 6 and
  in no other index or tag bit. Both read word 8 of all eight tagged macros.
  The first allocates in table 1 and hits its entry, the second misses it
  (tags ``0x0B1`` and ``0x1B1``), allocates at the same word and slot and
  takes the entry, after which the first misses. The beats carry
  ``commit_meta[19]`` and ``commit_meta[44]`` set, and the writes land at word
  8 all the same.
* Blocks ``0x4_5C70`` and ``0x4_5CF0`` differ in ``B[7]``. Both read word 48
  of the ``hi`` BTB half, the second misses the first's way 0 on tag bit 12
  and fills way 1, and each then hits its own way.
* With ``base_only`` set, block ``0x3_3A2D`` trains its base counter at slot
  7 to 2. Block ``0x3_3B2D`` (``B[8]`` flipped) reads base word 43 instead of
  11 and sees 0. Block ``0x3_3BAD`` (both bits flipped) reads word 11, sees
  2, and after a resolution of the first block finds its counter in the
  shadow buffer, as the plan gives for blocks that differ in both bits.

``last_word`` (592 direct checks):

* Two blocks with full tagged index 63 walk their allocations up the four
  tables at word 63, one at slot 7 (``hi`` macros) and one at slot 3 (``lo``
  macros). A block with full index 64 reads and writes word 0 and leaves
  word 63 as it was.
* Four blocks fill the four ways of BTB word 63 in each half. The first fill
  is looked up at the edge of its write, which returns the old word, and one
  edge later, which hits. Word 0 of each half is filled and both neighbours
  hit.
* With ``base_only`` set, base word 63 (counter bits [63:62]) and base word 0
  are trained apart. The block of base word 63 also falls on BTB word 63 of
  the ``hi`` half, whose four ways are full, so its fill replaces way
  ``btag[1:0]``.

Results
-------

The sign-off's own run of the bench, through a scratch copy of
``signoff/bpu_rf64.toml`` whose design file is a copy of the derivative's
sources built as ``make rf64-src`` builds them::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 20 s
  PASS  bench        15 of 15 items passed, 220 s
  PASS  coverage     3 of 3 items passed, 220 s
  PASS  mutants      2 of 2 items passed, 374 s

The twelve runs took 5.7 s of simulation together. Coverage reached 671 of
671 lines and 248 of 248 branches, and the mutant draw caught 30 of 30 and 20
of 20 in control logic (one proved equivalent, two set aside by the
sign-off's rule for RAM pins).

The seed regression (``tools/regress.py``, seeds 1 to 10, both simulators)
passed 240 of 240 runs, and ``flush_race`` alone passed seeds 1 to 30 in both.

Failures on the way
-------------------

The first run at 64 words, on the first version of the RTL patches, failed
``shadow_full`` in both simulators::

  BENCH FAIL cycle 8962: jump from way 3: taken, slot, main BTB hit, way: 5c, expected 5f

The case's block ``0x3E_3080`` was chosen for a BTB set that no other block
of the case uses. At 64 words the set is ``B[6:0]`` (interface document,
section Ports, the derivative's paragraph), so ``B[7]`` no longer counts and
the block shares set 0 with the case's fillers, whose entries took way 0.
The block is now ``0x3E_30B0``, set 48 at 64 words and set 176 at 128.

The regression on seeds 1 to 10 then failed ``flush_race`` on seed 9 in the
simulator::

  BENCH FAIL cycle 2971: barrier case not reached: a flush in a drain at the last committed ID

The run flushes at the last committed ID two cycles after each barrier's
drain starts, and both drains of its traffic ended within two cycles of the
request (cycles 705 to 707 and 1505 to 1506). The drain may end in r+2
(interface document, section Predictor barrier), and the shorter
initialisation pass moves the traffic against the run's fixed request
cycles. The run now requests again in cycles 1100 and 1900 while no flush has
met a drain. On seed 9 the request of cycle 1105 met it.

The design plan's review moved the BTB fold from tag bit 0 to tag bit 12,
because bit 0 also holds ``B[8]`` and blocks that differ in both bits shared
an entry. The model and the bench follow the plan's bit 12, and ``alias64``
expects the block with both bits flipped to miss the BTB.

Bad inputs
----------

Each bad copy is the derivative's sources with one change, made outside the
repository, run with the two new runs on seed 1 in both simulators. Where the
change is made in the model as well, the model agrees with the RTL and only
the bench's own expectations can fail.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - bad copy
     - result
   * - tagged index bit 6 not folded into the tag, in the RTL and the model
     - both runs fail in both simulators: ``alias1: known, provider,
       allocation table: a, expected 1`` (a false hit in table 1) and
       ``first_tagged: provider, allocation table, index, tag: 10002,
       expected 10102``. With all twelve runs, these two fail and the other
       ten pass
   * - ``B[7]`` not folded into the BTB tag, in the RTL and the model
     - both runs fail from cycle 103 on the bench's expected BTB fill:
       ``write to btb0_hi: word 32 data f07fc00000000076 ..., commit beat
       gives word 32 data f47fc00000000076``
   * - ``B[7]`` folded into BTB tag bit 0, in the RTL and the model
     - both runs fail the same way, ``data f07f800000000076``
   * - ``B[8]`` not folded into the base index, in the RTL and the model
     - both runs fail: ``write to base: word 62 ..., commit beat gives word
       30`` and ``lookup chain7_1 read base word 5 at the edge ending cycle
       3087, expected word 37``
   * - bit 0 of every tagged write address cleared, in the RTL alone
     - both runs fail: ``write to tage1_hi: word 30 ..., commit beat gives
       word 31``

A second mutant draw
--------------------

We also ran the mutant check with ``--seed 2``, which draws other mutants. It
caught 25 of 30, under the bar of 85%, and 16 of 20 in control logic. All
nine survivors lie in the per-entry logic of the shadow structures: the key
compare of one shadow BTB entry (bit 34 of the block), the counter gathering
of the shadow buffer search for single entries, the age bits of shadow buffer
entries 22, 24 and 32, the flush free of shadow BTB entry 7 and the winner
choice of the shadow BTB. Release 1.5's bench on its own RTL, with the same
draw, caught 23 of 30 and 18 of 20. Seven of the nine survivors above
survive there too, and its other two (an age bit of shadow buffer entry 32
and the write of ``STATUS[31]``) are caught by the derivative's bench.
Seeds 1 to 8 of ``shadow_full``, ``random``, ``loop`` and ``flush_race``
caught three of the nine. A test that puts every entry of both shadow
structures through a key match, a multi-slot search and a replacement is not
written yet. The sign-off's own draw, with no seed given, has no survivor.

Not run
-------

* The gate-level runs of the bench on the derivative's netlists.
* ``alias64`` and ``last_word`` at 128 words, which they refuse.
