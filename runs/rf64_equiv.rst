Release 1.7 at 128 words against release 1.5: equivalence of the RTL
====================================================================

Release 1.7 reaches 64-word tables in two steps. ``eco/rf64/rtl.patch``
makes the table depth a parameter of ``bpu_pkg`` (``TABLE_WORDS``, left at
128) and derives from it every depth-dependent width: the tagged index and
macro address (``INDEX_BITS``), the base index, the BTB set, the shadow
buffer index, the initialisation counter and the wrapper's address pins. The
hash functions fold the bits that a smaller macro word loses back into the
tagged tag, the BTB tag and the base index, in loops that are empty at 128
words. ``eco/rf64/words.patch`` then sets 64 words and swaps in the 64-word
macro. The first step must leave release 1.5's function untouched, with the
same register and instance names, and this note records the proof of that.

Method
------

``make rf64-equiv-rtl`` (``tools/rf64_equiv.mk``) runs one job of the
equivalence check, the first job of ``low-power-equiv-rtl`` with other
inputs:

- candidate: the RTL of ``build/rf64-128/src`` (release 1.5's sources with
  ``rtl.patch`` alone), taken to generic gates before any optimisation by
  ``tools/rtl_gates.tcl``;
- golden: the reference of release 1.5's RTL, ``build/r15/src``.

Every register is paired one to one by name, checked from the first clock
on, with ``clk`` as the clock, an unknown of the golden design taken as a
free value and no input held at a constant (``scan_en`` and ``scan_mode``
are free). The target passes only when the job exits 0, every collected
point is compared, no point is open and the unpaired points are exactly the
eight unread bits ``u_shadow_buffer.found_ctr[0][s][2]``, which both
references hold and the gates drop (see the release 1.4 proof of the RTL).

The top ``Makefile`` did not include ``tools/rf64_equiv.mk`` at the time of
these runs, so they loaded it beside it with ``make -f Makefile -f
tools/rf64_equiv.mk``; it is included now.

Result
------

The run on the working tree at commit ee75133 (``rtl.patch`` md5
``cc133aee``, ``build/rf64-128/src`` rebuilt at 11:24), with 4 threads, gave
the verdict "equivalent" with exit 0 and printed::

  rtl against 1.5: 3158 of 3158 points compared (184 outputs, 2491 macro and sensor pins),
    stores 11345 and 11337, unpaired 8 and 0, 13.2 s

.. list-table::
   :header-rows: 1
   :widths: 22 16 22 14 14 12

   * - job
     - points
     - stores (golden, candidate)
     - unpaired
     - result
     - proof time
   * - ``rtl``
     - 3,158
     - 11,345 / 11,337
     - 8 / 0
     - proved
     - 13.2 s

The counts are those of the release 1.4 proof of its own gates, as they
should be, since release 1.5 has the RTL of the low-power grade. A first run
on an earlier form of the patch (the same logic with the package's constants
in another order) gave the same counts in 16.0 s. The target took about 25 s
in all.

Synthesis of ``build/rf64-128/src`` with ``constraints/func.sdc`` (the
release script with 4 threads, in ``build/rf64_rtl_work/synth128``) gives
exactly the cell report of the low-power grade:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - netlist
     - cells
     - registers
     - macros
     - SLVT share
   * - low-power grade (``build/low-power/synth``)
     - 44,747
     - 11,176
     - 18
     - 3.0%
   * - ``rtl.patch`` at 128 words
     - 44,747
     - 11,176
     - 18
     - 3.0%
   * - ``rtl.patch`` and ``words.patch`` (64 words)
     - 44,336
     - 11,044
     - 18
     - 5.1%

At 64 words the 17 macros are ``fakeregfile_64x64`` and 132 register bits
go, one index bit in each of: 40 shadow buffer entries, 64 branch records,
the initialisation counter, the 10 address and search registers of the read
stage, the 8 index registers of the compare and select stages, the 8 commit
registers (provider and allocation index, four tagged, one base and one BTB
write address) and the shadow update index. A count of register bits by
name in the two netlists shows these and no other differences. The 64-word run
used ``constraints/rf64/func.sdc``.

Bad inputs
----------

Each bad input is a copy of ``build/rf64-128/src`` under
``build/rf64_rtl_work/NAME`` with its design file pointed at the copy and
one edit in ``bpu_pkg.sv``, run as::

  make -f Makefile -f tools/rf64_equiv.mk rf64-equiv-rtl RF64_EQUIV_RTL=build/rf64_rtl_work/NAME RF64_EQUIV_NAME=NAME

.. list-table::
   :header-rows: 1
   :widths: 34 42 24

   * - edit
     - what the check reported
     - result
   * - ``bad_btb_fold``: ``FULL_BTB_SET_BITS = 9``, so that ``B[8]`` is
       folded into BTB tag bit 0 at 128 words
     - first difference at ``u_sram_btb0_lo.u_macro.wdata_in[46]`` (tag bit 0
       of the BTB write), suspect ``u_lookup_index.read_btb_tag[0]``
     - not equivalent, exit 1, make fails
   * - ``bad_base_fold``: the base fold loop runs to ``i <=
       FULL_BASE_INDEX_BITS``, so that ``B[9]`` is folded into base word
       bit 6
     - 27 points differ, suspect ``u_lookup_index.base_address[6]``
     - inconclusive, exit 2, make fails

Both are the kind of slip that the guards of the folded bits could make: a
wrong limit turns a loop that must be empty at 128 words into one that
changes a hash bit. The second ends as exit 2 rather than 1, as two of the
bad inputs of the release 1.4 proof did, because the eight unread bits leave
registers that no name pairs and the check then gives no trace. Either code
fails the target.

Bench at 128 words
------------------

Release 1.5's bench passes on ``build/rf64-128/src``. The sign-off
configuration of release 1.5 was copied to the scratch folder with its
design and macro model pointed at ``build/rf64-128/src`` and run with
``--only lock,design,bench``: lock 2 of 2, design 14 of 14 and bench 15 of
15 items passed, at a lookup rate of 100%.

Not covered
-----------

- The proof covers ``TABLE_WORDS = 128`` only. The 64-word RTL has no
  reference of its own here. Its hashes, widths and initialisation pass are
  checked by the bench once the model and bench are at 64 words. With
  release 1.5's model and bench unchanged, the 64-word sources compile and
  the ``straight`` test fails as expected at cycle 91, where the RTL opens its
  ports after 64 initialisation writes per macro and the model still expects
  word 64 of each.
- Glitches on clocks and resets, as in every RTL proof of the project.
- The eight unread ``found_ctr`` bits, which nothing observes.

The BTB tag fold moved from bit 0 to bit 12 after the review (row R-1). The
proof ran again on ``rtl.patch`` of commit 7b9a0a1 and gave the same verdict,
3158 of 3158 points compared, unpaired 8 and 0, in 17.7 s.
