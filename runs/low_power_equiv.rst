Release 1.4 against release 1.2: equivalence of the RTL
=======================================================

Release 1.4 is release 1.2's function with a clock gate in front of each
macro clock pin. In ``bpu_sram_128x64`` the read port's clock comes from
``u_read_gate`` (enable ``ren``) and the write port's from ``u_write_gate``
(enable ``wen``), both with ``scan_en`` as test enable, and ``bpu.sv`` feeds
``scan_en`` to all 17 wrappers. Nothing else in ``rtl/`` differs between
``build/metal/src`` (release 1.2) and ``build/low-power/src`` (release 1.4).
We prove the two RTL descriptions equal at every output, every register and
every macro pin except the 34 macro clock pins.

Method
------

``make low-power-equiv-rtl`` (``tools/low_power_equiv.mk``) runs two jobs of
the equivalence check. Both pair every register one to one by name
(``registers: paired``, checked from the first clock on), take ``clk`` as the
clock, treat an x of the golden design as a free value (``golden_x: free``)
and hold no input at a constant.

The check reads word-level cells only on the golden side and refused release
1.4's reference as the second design ("parameters on an instance"). So
release 1.4's RTL is first taken to generic gates by synthesis, stopped after
bit blasting and before any optimisation, with the register settings of the
release synthesis (registers kept by name and polarity, constant and equal
registers kept).

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - job
     - golden (design 1)
     - candidate (design 2)
     - what it shows
   * - ``gates``
     - reference of release 1.4's RTL
     - release 1.4's gates, unchanged
     - the gates are release 1.4, macro clock pins included
   * - ``release``
     - reference of release 1.2's RTL
     - release 1.4's gates with the 34 macro clock gates replaced by wires from ``clk``
     - release 1.4 equals release 1.2 apart from the clock pins

The second candidate is written by ``tools/ungate_macro_clocks.py``. For each
``fakeregfile_128x64`` instance it follows ``rclk`` and ``wclk`` to the clock
gate that drives them, checks that the net reaches nothing else and that the
gate's clock input is ``clk``, and replaces the gate by ``assign net = clk``.
It stops on a macro clock pin that no gate drives alone. The gates' enable
and test enable nets stay in the design, since the same signals drive
``ren_in`` and ``wen_in``, which are compared. The rule passes only when both
jobs exit 0, every collected point is compared, no point is open and the
unpaired points are exactly the eight unread register bits below.

What is compared
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - compared
     - not compared
   * - all 184 output bits
     - ``rclk`` and ``wclk`` of the 17 macros (the bench's clock assertion
       covers them)
   * - every register bit's next state, by name (11,176 bits in the gates)
     - eight bits of ``u_shadow_buffer.found_ctr`` that nothing reads
   * - every input pin of the 17 macros (``ren_in``, ``raddr_in``, ``wen_in``,
       ``waddr_in``, ``wdata_in``, ``wmask_in``) and of the droop sensor,
       2,491 pins in all
     - glitches on clocks and resets (``control_rule: off``, as in the
       synthesis proof, since ``axi_clk`` is a gated clock inside the block)
   * - the CLK, ENA and SE pins of the 127 register clock gates that both
       releases share
     - the contents of the macros, whose outputs are paired inputs of the proof

``scan_en`` and ``scan_mode`` are free in both jobs, so the shared register
clock gates and every macro enable are also compared with ``scan_en`` at 1.
The unread bits are ``found_ctr[0][s][2]`` for the eight slots: the base
table reads only two counter bits (``bpu_lookup_compare.sv``, the
``base_used`` line). Both references hold them, synthesis drops registers
that nothing reads, and no output, register or macro pin depends on them.

Taking the clock gates out is sound for the macro's function because a clock
edge with the port's enable at 0 neither reads nor writes (the macro's model
in ``model/fakeregfile_128x64.sv``), so a port clock that rises exactly at
the edges where its enable was 1 acts as release 1.2's free-running clock.
That timing of the gated clock is what the bench's clock assertion checks,
not this proof.

Result
------

A run on the working tree at commit f82e238 (``eco/low_power/rtl.patch`` md5
``c0393d5f``, ``build/low-power/src`` as rebuilt at 17:05), with 4 threads:

::

  gates of 1.4 against 1.4: 3158 of 3158 points compared (184 outputs, 2491 macro and sensor pins),
    stores 11345 and 11337, unpaired 8 and 0, 13.4 s
  macros: 17, clock pins put on clk: 34
  1.4 against 1.2: 3056 of 3056 points compared (184 outputs, 2491 macro and sensor pins),
    stores 11311 and 11303, unpaired 8 and 0, 16.2 s
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming control_rule: off (...); boxes, compared at their pins alone: 18

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - job
     - points
     - stores (golden, candidate)
     - unpaired
     - result
     - proof time
   * - ``gates``
     - 3,158
     - 11,345 / 11,337
     - 8 / 0
     - proved
     - 13.4 s
   * - ``release``
     - 3,056
     - 11,311 / 11,303
     - 8 / 0
     - proved
     - 16.2 s

The whole target took 38 s. A store is a register bit or a clock gate: the
references hold 11,184 register bits, the gates 11,176, and release 1.4 has
161 clock gates against release 1.2's 127. The points of the golden are its
outputs, its macro and sensor pins and the three pins of each clock gate;
register next states are compared through the pairing, which the third bad
input below shows. An earlier run of the same files at 16:48 gave the same
counts (23.9 s and 22.6 s).

Without the transformation, the same job with release 1.4's gates as they
are (run by hand in ``build/low_power_equiv/trial``) ends with
``NOT-EQUIVALENT (exit 1)``, the first difference at
``u_sram_tage1_lo.u_macro.rclk`` and the 34 clock gates without partner.
The macro clock pins are therefore compared, and the transformation is what
takes them out.

Bad inputs
----------

Each bad input is a copy of ``build/low-power/src`` under
``build/low_power_equiv/NAME/src`` with its ``design.json`` pointed at the
copy and one edit, run as::

  make low-power-equiv-rtl LOW_POWER_EQUIV_RTL=build/low_power_equiv/NAME/src LOW_POWER_EQUIV_NAME=NAME

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - edit
     - what the check reported
     - result
   * - ``bad_waddr``: ``u_sram_tage3_lo`` takes ``.waddr (tage_waddr[2])``
       in place of ``[3]``
     - 7 points differ, ``u_sram_tage3_lo.u_macro.waddr_in[6]`` to ``[0]``
     - exit 2, make fails
   * - ``bad_wen_scan``: ``u_sram_btb2_hi`` takes
       ``.wen (btb_wen[2][1] && !scan_en)``
     - ``Found difference for PO: u_sram_btb2_hi.u_macro.wen_in``
     - exit 1, make fails
   * - ``bad_next``: ``alerts_count <= alerts_count + 32'd2``
       (``bpu_axi.sv``)
     - 15 points differ, the data of ``alerts_count`` (``_38834_[0]:data``
       and on), suspect ``u_axi.alerts_count[0]$_DFFE_PP_``
     - exit 2, make fails

In each run the ``gates`` job passed, as it should, because the copy's gates
match the copy's own RTL. The second edit differs only with ``scan_en`` at 1,
so it shows that ``scan_en`` is not held. Two of the faults end as exit 2
rather than 1, since the eight unread bits leave registers that no name pairs
and the check then gives no trace. Either code fails the rule.

Not covered
-----------

- The macro clock pins, as above, and glitches on any clock or reset.
- The eight unread ``found_ctr`` bits, which nothing observes.
- The faithfulness of ``ungate_macro_clocks.py`` rests on its own checks (one
  gate per pin, no other reader, clock input on ``clk``) and on the 34-pin
  difference that disappears with it, not on a proof.
- The proof covers the RTL. The synthesized netlist of release 1.4 is proved
  against the same RTL by ``make low-power-equiv-synth``, which passed at
  15:48 on ``build/low-power/synth/bpu.synth.v`` (md5 ``5d9151e0``) in 12.4 s
  of proof: 3,158 of 3,158 points, under mode replace with registers free
  and ``scan_en`` at 0.
