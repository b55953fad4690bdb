Read data next states: a proof for the bits that the RTL check leaves open
==========================================================================

Sign-off's ``rtl`` check of release 1.2's metal ECO (``signoff/bpu_metal.toml``,
the release run whose folder was written at 05:11) proves 36,181 of its 36,188
compare points and rests the other seven on 20,000 random cycles. Its
``points.txt`` names them::

  undecided registers u_axi.s_axi_rdata[16]
  undecided registers u_axi.s_axi_rdata[17]
  undecided registers u_axi.s_axi_rdata[18]
  undecided registers u_axi.s_axi_rdata[19]
  undecided registers u_axi.s_axi_rdata[20]
  undecided registers u_axi.s_axi_rdata[21]
  undecided registers u_axi.s_axi_rdata[25]

The same seven stand in the runs of the spares base (``build/signoff/bpu_spares``,
04:39) and of release 1.1 (``build/signoff/bpu_eco``). The folder
``build/signoff/bpu`` holds no ``rtl`` result from its last run, so release 1.0
was not looked at. Bit 22 is not among them, and the README's note that names
``[16]`` to ``[22]`` is one bit off: bits 23 and 22 of ``STATUS`` are constant
zero and were decided, and bit 25 is open in their place.

Cause
-----

The seven bits are the occupancy fields of ``STATUS``, as the interface
specification gives them (section Registers): ``[21:16]`` counts the shadow
buffer entries in use and ``[28:24]`` the shadow BTB entries in use. In the
patched copy (``build/metal/src``) the path is:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - RTL lines
     - what they do
   * - ``bpu_shadow_buffer.sv`` 167 to 173
     - ``count = count + {5'd0, entry_valid[e]}`` for 40 entries
       (``SHADOW_DEPTH``, ``bpu_pkg.sv`` line 5), a 6-bit count
   * - ``bpu_shadow_btb.sv`` 192 to 198
     - the same for the 16 shadow BTB entries, a 5-bit count
   * - ``bpu.sv`` 207, 208
     - the counts reach ``u_axi`` as ``st_sbuf_count`` and ``st_sbtb_count``
   * - ``bpu_axi.sv`` 260
     - ``status_word`` places them at ``[21:16]`` and ``[28:24]``
   * - ``bpu_axi.sv`` 234, 250 to 252
     - the read mux takes ``status_word`` for address 0x008, and
       ``s_axi_rdata`` loads it when ``ar_pending`` is set

Each next state is therefore a function of registers alone: the 40 (or 16)
``entry_valid`` flops, ``ar_word``, ``ar_pending``, the same bit of the five
event counters, ``s_axi_rdata`` itself and the two reset synchronizers. No
counter, invariant or reset-only state is involved. The counts cannot wrap
(40 is below 64, 16 below 32), and the synthesis ladder lists every one of
these registers as kept under its own name, with its value inverted on QN,
and none merged.

What differs is the structure of the counts. The RTL loop reads as a chain of
40 (16) adders of one bit each, and synthesis builds a carry-save tree of full
adders:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - count
     - synthesized netlist (``build/metal/synth``)
     - routed netlist (``build/metal/layout``)
   * - shadow buffer, 40 entries
     - 34 ``FAx1`` cells, ``_54161_`` to ``_54225_`` (``_54177_`` adds
       ``entry_valid[26]`` to ``[28]``)
     - 34 ``FAx1`` cells, ``_54158_`` to ``_54229_``
   * - shadow BTB, 16 entries
     - 11 ``FAx1`` cells, ``_54267_`` to ``_54298_``
     - 11 ``FAx1`` cells, ``_54262_`` to ``_54294_``

A chain and a tree of this size share no internal node, so a proof has
nothing to merge along the way and must show the whole 40-input (16-input)
count equal at once. Sign-off's log of the check shows a SAT pass with a limit
of 3000 conflicts a point, and these points do not fit in it. Of the shadow
BTB's bits, 24 and 26 to 28 were decided within the limit and bit 25 was not.
The routed netlist's counts come from release 1.0's synthesis, which is why
the same seven stay open on every release.

Proof
-----

``make rdata-equiv`` (``tools/rdata.mk``) proves the next state of every
``s_axi_rdata`` bit of one netlist (``RDATA_NETLIST``) against the RTL of one
patched copy (``RDATA_RTL``). It writes the reference of the RTL, cuts the
reference and the netlist at the registers that those next states read, which
become inputs named after the register, and has the equivalence check prove
the two cuts equal. The cuts hold no register, so no invariant, reset or hint
enters the proof. A flop of the netlist shows its register's complement on QN,
and a scan flop's next state keeps its SE select.

The proof rests on two conditions, both from the RTL and the flow:

- ``scan_en`` is held at 0, the functional mode in which sign-off's own
  checks compare too.
- Registers pair by name. Synthesis keeps every register under its RTL name
  and polarity, and sign-off's ``rtl`` check proves the next states of the
  other 11,170 registers under the same pairing, so with these seven every
  register's next state is proved. The metal ECO's ``base_only`` register is
  the spare flop ``spare_g01_flop_0``, which the include pairs with
  ``u_axi.ctrl_base_only`` for the routed netlist. That pairing is itself
  checked, because the flop's own next state is compared as well.

The step passes only when the check ends with a proof and the number of next
states it compared equals the number cut. A run of::

  make rdata-equiv-release RDATA_RELEASE=metal

(with the files of commit be13fb1, 31.1 s in all on 4 threads) ended with::

  next states compared: 32 (u_axi.s_axi_rdata[0], ..., u_axi.s_axi_rdata[31])
  registers read: 289 (289 by the reference, 289 by the netlist)
  cells kept: 87 of the reference, 457 of the netlist
  rdata-equiv: 32 of 32 next states compared in 5.3 s

  next states compared: 33 (u_axi.ctrl_base_only, u_axi.s_axi_rdata[0], ...)
  registers read: 306 (303 by the reference, 306 by the netlist)
  cells kept: 95 of the reference, 615 of the netlist
  rdata-equiv: 33 of 33 next states compared in 0.6 s

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - netlist against ``build/metal/src``
     - next states
     - registers read
     - result
     - proof time
   * - ``build/metal/synth/bpu.synth.v`` (md5 ``b47c89e2``)
     - 32
     - 289
     - proved
     - 5.3 s
   * - ``build/metal/layout/bpu_final.v`` (md5 ``ed9e8014``)
     - 33
     - 306
     - proved
     - 0.6 s

The routed netlist reads four registers more than the reference, the scan
neighbours on the SI pins (``u_axi.w_held``, ``s_axi_bresp[1]``,
``s_axi_rresp[1]``) and the ``base_only`` flop's own, and its extra cells are
buffers, the scan selects and the metal ECO's read term of ``CTRL[3]``.

For comparison, the whole-design job of the synthesis include was run by hand
with 4 threads on the same pairs. On the synthesized netlist it ended with a
proof in 9.2 s. On the routed netlist (``scan_out`` removed, ``scan_en`` at 0)
it ended with no answer after 911 s, with no relation found between the
registers, the ``base_only`` spare flop without a partner and the release 1.1
ECO's ``commit_ready`` logic among the points left open, as the same job on
release 1.1's routed netlist had ended (``build/eco/equiv/final``). The cut is what makes the routed netlist
provable here.

Bad inputs
----------

Each bad input is a copy of a netlist under ``build/rdata_equiv/bad_input``
with one edit, run through the same target. Each failed, and the check named
the next states that differ.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - edit
     - next states that differ
     - make
   * - synthesized netlist, ``u_axi.s_axi_rdata[16]`` takes the D net of
       ``[17]`` (``_20158_`` for ``_20131_``)
     - ``s_axi_rdata[16]``
     - fails, 0.5 s
   * - synthesized netlist, full adder ``_54177_`` reads ``entry_valid[27]``
       on pin A in place of ``entry_valid[28]``
     - ``s_axi_rdata[16]`` to ``[21]``
     - fails, 0.5 s
   * - routed netlist, ``u_axi.s_axi_rdata[16]`` takes the D net of ``[17]``
       (``_20232_`` for ``_20200_``)
     - ``s_axi_rdata[16]``
     - fails, 0.5 s
   * - a netlist that does not exist (``RDATA_NETLIST=build/g950/synth/none.v``)
     - none, the step stops before the check
     - fails

The second edit changes the count and nothing else, so it shows that the
proof decides the 40-entry count rather than passing it by default.

Other runs
----------

The same step also proves release 1.1's netlists against ``build/eco/src``:
the synthesized netlist (288 registers read, 3.4 s), the routed netlist
(292, 0.6 s) and the spares base (292, 0.7 s), 32 of 32 next states each. It
ran once on the 950 MHz grade's netlists as they stood at 09:08
(``build/g950/synth/bpu.synth.v`` md5 ``65e448b2``, ``build/g950/layout/bpu_final.v``
md5 ``d3ea4378``, against ``build/g950/src``), with 32 of 32 proved on each in
5.0 s and 3.3 s. Those netlists were still being built, so the run is to be
repeated on the grade's final ones with
``make rdata-equiv-release RDATA_RELEASE=g950``.

Not covered
-----------

- The step proves the read data next states alone. The rest of the design
  rests on sign-off's ``rtl`` and ``equiv`` checks.
- A register that kept its name but changed its function would be caught only
  by its own compare point, which is sign-off's, not this step's.
- Sign-off's ``rtl`` check still reports the seven points as undecided, since
  this step does not change what it reads.
