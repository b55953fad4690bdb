One make include for the variants
=================================

The patched copies, their synthesis and equivalence, and the ECO scripts on
routed databases now come from one set of rules with the variant as a
parameter. Release 1.1, the spares base, the metal ECO and the new 950 MHz
grade each call them with their own prefix, patches, SDC, start database and
ECO script. The design file of a copy is rewritten by a small script instead
of a command line inside the recipe, and the synthesis of a copy now has a
content stamp of its own, which also holds its SDC.

We recorded the sha256 sums of the release outputs in the working build
folder, removed ``build/layout``, ``build/eco``, ``build/spares`` and
``build/metal`` (``build/synth`` stayed), and ran::

  make final eco-src eco-layout eco-synth spares-layout metal-src metal-layout metal-synth

with ``LAYOUT_CORES`` at 8. It ended with exit 0 after 3 min 37 s. The ECO
scripts reported 89 new cells and 162 nets rerouted (release 1.1), 580 new
cells and 29 tie nets (spares base), and 50 spares used, 101 nets touched,
160 nets routed and 9 kept (metal ECO).

Results
-------

Every DEF and both synthesis netlists are the same files byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - sha256, before and after
   * - ``build/layout/bpu_final.def``
     - ``c5fa51d7a3c99d34090eb94cc7f672d7c8eebcb190d577b3f8380be680e99549``
   * - ``build/eco/layout/bpu_final.def``
     - ``b84ee56e8961bfd41ddd2eb8c51c78969e111a4e9adc82aca8fdd2a6840087b0``
   * - ``build/spares/layout/bpu_final.def``
     - ``5f52292bb0f326fa13cf37b09d82e3e971e5bd01d7b30e71a1c47fb2082578a0``
   * - ``build/metal/layout/bpu_final.def``
     - ``10b13cd9adbc3e743b3bf9507c898d5a5329b28ed5d423b01e102e7838874e6c``
   * - ``build/eco/synth/bpu.synth.v``
     - ``5624dcc403f61a7769ec9eaa5d1f1890f98c42b7c2392f5fb455c3cba5130e39``
   * - ``build/metal/synth/bpu.synth.v``
     - ``695195a149938b67fba2f4cae6c903e525852c7ac4be5526cc5f3cfbad6c82ee``

The GDS files differ, but only in their dates. The flow's GDS writer puts
the time of writing into the BGNLIB and BGNSTR records (288 of them in each
file), so no rebuild gives the same bytes. With the twelve date words of
those records set to zero, each GDS has the same sum as before.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - GDS
     - sha256 before
     - sha256 after
     - sha256 with dates zeroed, before and after
   * - release 1.0
     - ``b5f689d05d528ef6``
     - ``3f54adb4fa994d92``
     - ``b072439456710f5c94a824a82fb98b8a0cbfb5d3c90cb3c9e46ce1d2d66c1670``
   * - release 1.1
     - ``a1c44eafbe5c7092``
     - ``ed0933cb9f3601c3``
     - ``f8c6b654f98e6425f37ddc65e7af280f2a35c9aa680c175b52f188945c9f4f7d``
   * - spares base
     - ``027dbb2aa342b90a``
     - ``4514088f065d33de``
     - ``bf1ef7f081230c5f9f339d226b9cad64dd81df76a819bb87a4655734f243a30d``
   * - metal ECO
     - ``e6f960ce8f1b30cc``
     - ``bf5b1642595afa68``
     - ``2e0ae9905e729b17b70b06aee6c7b580d9b6f82dcc3d0290aea7f2061b2feb67``

The same holds between two builds made before the change. The clean rebuild
of the release 1.2 record and the working build had the same DEFs, and GDS
files that differed in the date words alone. The patched sources in
``build/eco/src`` and ``build/metal/src`` are the same files as before, and
the four final netlists (``bpu_final.v``) and the edit lists of the three
ECO scripts are the same files as those of the release 1.2 record's rebuild.

A dry run (``make -n -B``) of every target of the three includes, before and
after the change, gives the same commands once line breaks and spaces are
ignored, except for the design file step and the new synthesis stamp. No
``ECO_``, ``SPARES_`` or ``METAL_`` variable changed its value, so every path
that the Makefile, the checks and the sign-off configurations name stays. A
second ``make`` of the same targets found nothing to do.

950 MHz grade
-------------

``make g950-src g950-synth`` builds ``build/g950/src`` from the patches of
release 1.1, of the metal ECO and of ``eco/950/`` in that order, and
synthesizes it with ``constraints/950/func.sdc``. The build folder was already
up to date, so the same two targets were run again in a scratch folder, with
a copy of the grade's SDC. The synthesis reported 45,220 cells and 11,176
registers, with the 1,052 ps clock met by 7 ps in its layout estimate
(FLOW-040), and its RTL is the same as that in ``build/g950/src``. In that
folder, touching the SDC copy and every patched file left both targets up to
date, a period of 1,040 ps in the SDC copy made synthesis due, and the
original period made it up to date again. With no patch of the grade the
copy's RTL equals the metal ECO's.

Not run, and a failed dry run
-----------------------------

``g950-equiv-synth``, ``bench-950``, ``eco-equiv``, ``eco-equiv-synth`` and
``metal-equiv-synth`` were not run on the rebuilt folders, and the
sign-off configurations of release 1.2 were not run on them.

``make -n ci`` resolves all eleven steps. ``make -n signoff`` is not a dry
run. Its recipe holds the sign-off commands in the same shell line as
``$(MAKE)``, and make runs such a line even with ``-n``. It ran the sign-off
of release 1.0 (``SIGNOFF PASS bpu: 29 passed``) and of release 1.1
(``SIGNOFF PASS bpu_eco: 30 passed``) on the rebuilt databases, and the
sign-off of the spares base was stopped partway, so ``build/signoff/bpu_spares``
holds an incomplete run until that configuration runs again.
