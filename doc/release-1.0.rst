Springbok-DENC release 1.0
==========================

Release 1.0 of ``springbok_denc`` is commit 621642c. Its figures come from one ``make -j3 signoff`` and one ``make views`` in a fresh clone of that commit, with an empty build folder (runs/release-1.0.rst). Commits after it change only the records, the README and the documents in doc/, whose figures come from that run.

Verdicts
--------

- ``denc_shard``: **SIGNOFF PASS** (28 passed): setup +4.8 ps at SS, hold +16.8 ps at SS and +7.0 ps at FF, IR drop 0.63%.
- ``springbok_denc``: **SIGNOFF PASS** (29 passed; the deck, IR drop, levels and the die-area goals included): setup +33.5 ps at SS, hold +37.3 ps at SS and +16.0 ps at FF, IR drop 1.02%, power 283.5 mW at TT.
- Every own check passed: floorplan and scan targets, withdrawn macro, scan shift of all 19 chains, four-state reset run, flat timing at SS and FF in both modes, SLVT share, clock tree at both levels, and each check's bad inputs.
- The release bars (``signoff run --release``) passed at both levels on the same build: SIGNOFF PASS denc_shard (29 passed, 19 minutes) and SIGNOFF PASS springbok_denc (30 passed, 53 minutes, ``record`` 38 of 38 and ``lock`` 2 of 2 included), runs/release-1.0.rst.
- ``make check-views`` passed at both levels, and no netlist of the build or of the views contains ``fakeram_256x128``.
- ``make latency``: hit 7 and miss 17 cycles on every lane at RTL and gate level (bounds 7 and 18); 8.000 keys per cycle in the hit phase and 4.778 in the miss phase (doc/latency.rst).

Figures through a macro path rest on the typical-only SRAM views and are estimates.

What the release contains
-------------------------

In the repository, at commit 621642c:

- RTL (rtl/): the top ``springbok_denc``, the partition ``denc_shard`` and their units, with the SRAM, clock-gate and synchronizer wrappers.
- Testbench (tb/) and the sign-off configurations that run it (signoff/), the hash model and the pipeline model (model/).
- Constraints by mode (constraints/): ``func`` and ``shift`` at each level, with the common file that both read.
- The Tcl flow (flow/) driven by the Makefile, from synthesis to the routed ECO, the final stage and GDS, at pinned thread counts (8 for the partition, 14 for the top).
- The project's own checks (scripts/, tests/cases/): floorplan and scan targets, withdrawn macro, scan shift of every chain, four-state reset run, flat timing at SS and FF in both modes, SLVT share, clock tree, the hand-off views' check and the latency report, each with its bad inputs.
- The locked limits of both levels and the project's sign-off configurations (signoff/); signoff/pending is empty.
- Documents (doc/): the implementation plan, the interface specification, the design review, the integration notes, the latency report (generated from this release's final netlists) and these notes.
- Records (runs/): the run table, the sign-off figures (runs/signoff.csv, written by the release run's ``--record``), the layout pictures and a record of each decisive run.

Built by ``make views`` from the release build's final databases, and not committed (the repository holds no GDS, netlist, SPEF or Liberty of the design). Each level's folder has a manifest with the checksum of every file, the commit and the build; the manifests of the release run are copied in runs/release-1.0.rst.

- ``denc_shard`` and ``springbok_denc``: GDS (the top's with every partition merged in), LEF abstract, Verilog netlist with and without physical cells, Liberty at SS, TT and FF (each written in a session of its own, with the functional mode's constraints), SPEF at each corner (one extraction under three names, since the kit has one RC set), and the SDC of each mode at each corner as signed off.
- ``make check-views`` passed on them, and ``make check-views-cases`` showed it missing on both bad inputs.

Limits of this release
----------------------

Nothing is on the pending list. These stay open as limits or weaknesses (README, section Open, and the integration notes, section Open items):

- The slew at partition 1's ``key_data[29]`` passes by 0.55 ps (79.45 ps against 80 at SS), behind a BUFx24 that the routed ECO cannot size further; another route can put it over.
- The ``clk`` insertion delay (448.6 to 507.7 ps at SS) is over the plan's 350 ps target by design and within the top's own 570 ps target.
- Two mutants of the partition survive, since they change only hash tag bits that reach no port; at ``--seed 2`` a stuck claimed-way bit in partition 0 survives at the top.
- The request crossbar's fairness is kept per lane, not per request, which gives the miss phase its 96-cycle maximum; the latency bounds hold.
- The SRAM has a typical timing view only, so timing through it is an estimate at every corner, and its power draw is assumed.
- The top's sign-off deck reads 291 of its 1,452 windows.
- The block has not been placed in a chip floorplan: orientations, the origin grid and the chip grid's connection to M9 are derived, not tried.
- The latency script of this release needed ``--netlist-commit`` when the build folder was a link out of the checkout. From commit 06cd17a on, the final stage writes a build record beside each netlist (``final.v.built``) and the report reads the commit from it; release 1.0's build has no such record, so the report now stops on it.
