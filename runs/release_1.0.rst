===========
Release 1.0
===========

Release 1.0 is commit 45ddef5, which is what a chip team checks out. The tag ``v1.0`` was made in a working copy and did not reach the landed history.
It was cloned into an empty folder and built with ``make signoff SIGNOFF_FLAGS=--release``, which synthesized, laid out and streamed the block, wrote the hand-off views and their manifest, ran the whole sign-off as a release run, which compared its figures with ``runs/signoff.csv``, and ran the project's scripts.
Nothing was open: ``signoff/pending`` and ``tb/pending`` do not exist.
The DEF has the sha256 2c7451df (first eight digits), the same as that of the recorded run ``signoff_release`` (:doc:`signoff_release`), so the figures of that record and of the README stand for the release.

Sign-off
========

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 97 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  crossings    9 of 9 items passed, 197 s
   PASS  parasitics   3 of 3 items passed, 208 s
   PASS  electrical   19 of 19 items passed, 208 s
   PASS  corners      12 of 12 items passed, 209 s
   PASS  slack        39 of 39 items passed, 209 s
   PASS  routing      6 of 6 items passed, 240 s
   PASS  placement    3 of 3 items passed, 242 s
   PASS  bench        16 of 16 items passed, 244 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  exceptions   3 of 3 items passed, 348 s
   PASS  clocks       16 of 16 items passed, 348 s
   PASS  constrained  19 of 19 items passed, 348 s
   PASS  sdc          21 of 21 items passed, 348 s
   PASS  drc          3 of 3 items passed, 422 s
   PASS  lvs          11 of 11 items passed, 447 s
   PASS  macros       11 of 11 items passed, 505 s
   PASS  power        4 of 4 items passed, 570 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  gatesim      24 of 24 items passed, 679 s
   PASS  mutants      2 of 2 items passed, 761 s
   PASS  rtl          7 of 7 items passed, 789 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS loop_canceller: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check, left out of the excerpt above, was not applicable, because the locked limits are not at hand in a clone outside the project's working area; the recorded run, in the working area, passed it.
The record check found all 21 figures within 2% of ``runs/signoff.csv``: setup +0.142 ns, hold +0.096 ns, 43.76 mW.

Project's scripts
=================

.. code-block:: text

   signoff run signoff/loop_canceller.toml -j 8 --release > build/scripts/signoff/run.log 2>&1; echo $? > build/scripts/signoff/run.status
   signoff                SIGNOFF PASS loop_canceller: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   handoff-sign           pass
   handoff-sign-fails     pass
   handoff-timing         pass
   handoff-timing-fails   pass
   handoff-antenna-fails  pass
   scan-shift             pass
   four-state             pass
   route-ratio            pass
   clock-report           pass
   clock-report-fails     pass
   reset-trunk            pass
   reset-trunk-fails      pass
   ir-straps              pass
   ir-straps-fails        pass
   pin-table-check        pass
   pin-table-fails        pass
   17 passed, 0 failed

Hand-off views
==============

The manifest that the run signed, beside the views in ``build/handoff``:

.. code-block:: text

   loop_canceller hand-off views
   
   signed off: yes
   commit: 45ddef54cc2973b488b9f6be1ed26a37b1312c08
   tree: clean
   written: 2026-12-20T06:46:31Z
   built from: build/flow/6_final.def
   sign-off run: build/scripts/signoff/run.log
   sign-off report: build/signoff/loop_canceller/report.json
   verdict: SIGNOFF PASS loop_canceller: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   exit status: 0
   run date: 2026-12-20T06:59:42Z
   signed: 2026-12-20T06:59:46Z
   
   database
   0958f9c8e38b9f9466d3fd872c707accca76e722b15a7c9c49b19560669cddf7  synth  build/flow/synth/loop_canceller.v
   2c7451dfa7f344817887c405c46835cd3996fac68e64ec5b338b8ba6009825a2  def  build/flow/6_final.def
   1fdaa4bee29f4007b3ddcd7af36ca49d52a41b0b1b33f936888a6ed08749a706  gds  build/flow/6_final.gds
   
   views
   1fdaa4bee29f4007b3ddcd7af36ca49d52a41b0b1b33f936888a6ed08749a706  loop_canceller.gds
   3e65669f1cd8d0ae20fca3490c4f1f58cf93f3be5f2a20c3801f019d42e7302a  loop_canceller.lef
   ae1f09141a2da44d080579ab590babce77797859e92e26191c471d4b57bb7c6d  loop_canceller.v
   3d5a01830bcf4cb4e6a14e17e99f8bfef11b5aa065025b6e8b702bdd15b7dbcd  loop_canceller_fast.lib
   7ec186316fb7fb3b8ff278eba9d930a9582902343f14099f61b2ce022e754c74  loop_canceller_fast.spef
   8a142c1779f8f3b6a3db6d87f549b70e2d34641f12bba8cf21f3547f2b9cfc14  loop_canceller_func.sdc
   7dfaf4c09525d1e916d4279628ee1ea8837c19df3eff557b42584d60c1dd85f8  loop_canceller_shift.sdc
   16d23fc9236cc24ed0b80c6f1ce12d0ee76ad676ccf6c3a21fe1fa4cc0af8da4  loop_canceller_slow.lib
   b6a284c7b3b36f480147952382c63525fc14d5d33b824f6b7f873dfe86b634af  loop_canceller_slow.spef

Views rebuilt later
===================

On 2026-12-20 the 1.0 views were written again from the same DEF (sha256 2c7451df) at commit ec6b7a1, with ``make handoff HANDOFF=build/handoff_1.0``.
Every view had the sum that the manifest above gives, except the GDS: the GDS writer then put the time of writing into the library and structure headers (the BGNLIB and BGNSTR records), so the same DEF gave a new sha256 at each write (1fdaa4be here, b433cc2c in a later clone).
From commit fc0aa31 the GDS is written without time stamps, and the same DEF gives 7ab7a4f7 at every write; the layout inside is unchanged, and the release 1.0 DEF, netlist, SPEF, Liberty, LEF and SDC repeat bit for bit.
The routed picture of release 1.0 is ``layout_1.0.png``.

Not checked
===========

What the recorded run left out holds here too (:doc:`signoff_release`): density rules, the inside of the kit's SRAMs, glitch power, and 199 compare points of equivalence left to random simulation.
The open items are listed in the README.
CI passed on the release commit in a clean clone (12 passed, 0 failed).
