Closure of the ECO-ready base
=============================

Release 2.1 adds spare cells at both levels and the REVISION register to
release 2.0 (commit ``fce445b``, release run ``closure-2.0c``) and keeps its
grade, function, die and pins. Each trial below ran the whole layout of both
levels to GDS in its own build folder. Figures are the flow's own on
extracted parasitics at the routed repair (func, SS setup and FF hold),
against release 2.0's +11.4 and +13.1 ps in the partition and +39.2 and
+18.0 ps at the top from the same reports.

Trials
------

``spare-s1`` (working tree, the first spare stage)
   Groups sited by k-means over the logic, at 2% of the placed cell area.
   Partition +8.2 and +13.4 ps, top +1.9 and +18.1 ps. The top's core tree
   grew from 13 to 18 levels, its latency from 165-466 to 281-579 ps and
   its wire from 11,173 to 14,646 um: sites in the band of input buffers,
   where no register sits, had taken spare flops there. The stream inputs'
   budget counts from the core clock's mean arrival, so the top's stream
   paths lost about 100 ps. Placement's design repair had also merged 11 of
   the 16 REVISION ties onto one tie's net.

``spare-s2`` (commit ``20978f1``)
   Each site moves onto its nearest register and takes its clock, and the
   REVISION ties and their nets are kept from repair from the placement
   stage on. The top's tree was back at 13 levels (latency 125 to 436 ps).
   Partition +6.3 and +13.6 ps, top +22.9 and +18.0 ps, all 16 ties in
   place.

``spare-s3`` (commit ``15ff10c``, the split derived again)
   The split from measured arrivals (``runs/boundary-split-2.1.rst``) took
   the partition to +36.4 and +13.1 ps. The top read +1.4 and +16.2 ps at
   the flow's repair, on stream inputs whose budget follows the partition's
   new views. The spare check then found 23 of the top's corridor registers
   27 to 49 um from a group on their clock, and REVISION bit 14's tie 25.7 um
   from its read data register.

``closure-2.1``'s layouts (commit ``e20e337``)
   The corridor's pipeline registers are held in two placement regions, and
   the legalizer kept every other cell out of them: groups sited there ended
   up 48 um away at the regions' ends. A group sited in a region now joins
   the region's group. The stage measures the reach again after
   legalization, from each group's tie-low as placed, and adds groups until
   every register has one within 20 um (one added at the top). Each
   REVISION tie is moved next to the gate it drives, with its opposite tie
   beside it. The partition's layout was the same bytes as ``spare-s3``'s. Top
   +21.7 and +18.1 ps, 48 groups, hold buffers 5.17% of cell area.

A first try at the corridor gave the legalized groups an incremental global
placement to make room; it moved the other cells as well, and each pass
left 5 to 10 more registers out of reach (91 groups, 4.7% of cell area
after five passes). It was not kept.

Release runs
------------

``closure-2.1`` (commit ``72a8c7c``, 04:56 to 05:52 UTC)
   ``make -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=4``
   from a clean clone with an empty build folder. Both levels and the
   hand-off were built, with the layouts of the trial above byte for byte.
   The partition's sign-off failed one item:

   .. code-block:: text

      FAIL  slack        80 of 81 items passed
            fail hold/capture/FF: -0.005595 ns (at least 0), cfg_wdata[0] to u_regs.age_limit[0]$_SDFFE_PP0P_/D; 5 of 26862 endpoints miss, by 0.01734 ns in all

   The new split gives the configuration inputs a minimum delay of 20 ps in
   func, so the routed repair, which saw func and shift, no longer put hold
   cells on these paths; capture keeps the tester's minimum of 0. The run
   was stopped, and commit ``8141ed3`` lets the partition's routed repair
   see capture mode. The partition's flow figures did not move (+36.4 ps
   setup, +13.1 ps hold); capture at FF went to +13.1 ps with 19 more hold
   buffers (2,767).

``closure-2.1b`` (commit ``8141ed3``, from 05:52 UTC)
   The same command from a clean clone with an empty build folder. Both
   levels and the hand-off were built (35 files, with the spare lists), and
   the own IR maps passed (partition 0.189% func, 0.238% shift; top
   1.256% shift). The partition's sign-off passed 28 checks and failed one:

   .. code-block:: text

      ERROR rtl          0 of 1 items passed, 1435 s
            error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out)

   The machine ran up to five other sign-offs and simulations beside it
   then, at a load of about 30 on 15 cores, and reading the RTL, which takes
   about a minute, did not finish in time. ``rtl`` passed on the same
   layouts in the partition's release sign-off below. The make stopped
   there, so the rest was run by hand on that run's build and is not a
   release run:

   - ``release-2.1-port``: ``signoff run --release`` of the partition, from
     05:57 UTC. It passed 21 checks (slack, rtl, equiv, crossings, power
     and ir among them) and was then killed by the out-of-memory killer at
     07:30 UTC, with drc, gatesim and mutants undecided. A second try
     from 08:51 UTC, with nothing else running, had passed 20 checks (drc
     and routing among them, no failure) when this record was written, and
     ended with the working session.
   - ``closure-2.1b-top``: ``signoff run`` of the top. Slack passed 81 of 81
     items (setup +16.1 ps in func at SS, hold
     +16.5 ps in capture at FF), and drc, lvs, equiv, rtl, gatesim, bench,
     coverage and mutants (93.3% of 30, 95% of 20) passed among 26 checks.
     ``crossings`` failed: two chains now end on ``u_regport.held_addr``,
     which the list of crossings did not name; commit ``71d32e6`` names it,
     and crossings then passed 17 of 17 on the same layouts. ``power``, ``ir``
     and ``levels`` could not run, because the partition's report was being
     written by the make at the time; run again, power and ir passed
     (246.3 mW, 1.775%), and levels failed, since the partition's report says
     FAIL. ``record`` failed against release 2.0's recorded figures (setup
     0.0161 against 0.0513 ns), as it does without ``--record``.
   - ``make sim-netlist``: shift through all 72 chains (53,960 flops),
     the four-state reset of both levels, and BIST of all 40 SRAMs at eight
     phases of ``mbist_en`` (2,567 cycles), all passed.
   - ``make own-checks``: every check passed: SLVT (2.72% and 16.46%), hold
     buffers (2.69% and 4.80%), flat timing in every mode and corner (func
     SS setup +4.2 ps, hold +13.4 ps at FF), shift edges (609.0 and 671.8
     ps), the IR maps (partition 0.189% func and 0.238% shift, top 1.590%
     and 1.256%), the pin order, the hand-off (35 files), the scan inputs,
     ``check-spares`` and ``check-revision-ties``.

   A clean ``make signoff`` of the candidate on an otherwise idle machine,
   ``signoff run --release`` at both levels and ``make
   sim-mbist-faults-all`` are still to run.

Against release 2.0
-------------------

Sign-off figures of ``closure-2.0c``, of ``closure-2.1b`` (partition
from the release run, top from ``closure-2.1b-top``) and of ``closure-2.1c``
(commit ``07fed76``, after the mends of the run record "Bank scheduling, SRAM
setup check, bump map and BIST enable"; the top's IR drop there is fed at the
bumps, the others along the whole M9 straps):

==========================================  ================  ================  ================
Figure                                      ``closure-2.0c``  ``closure-2.1b``  ``closure-2.1c``
==========================================  ================  ================  ================
partition setup slack, func SS (ps)         +11.0             +39.1             +32.0
partition hold slack, worst, FF (ps)        +12.2             +6.8              +12.6
top setup slack, func SS (ps)               +51.3             +16.1             +37.2
top hold slack, worst, FF (ps)              +14.6             +16.5             +11.6
flat setup, func SS (ps)                    +32.3             +4.2              +30.6
flat hold, FF (ps)                          +13.1             +13.4             +13.5
shift edges, SS and FF (ps)                 471.4, 617.7      609.0, 671.8      433.7, 600.3
SLVT share, partition and top (%)           8.22, 14.85       2.72, 16.46       4.53, 14.12
hold buffers, partition and top (%)         2.81, 4.76        2.69, 4.80        2.56, 3.94
IR drop sign-off, partition and top (%)     0.190, 1.772      0.189, 1.775      0.206, 1.686
power, partition and top (mW)               51.3, 245.8       51.4, 246.3       51.0, 244.9
cells after layout, partition and top       43,228, 24,502    44,308, 25,150    43,914, 25,716
spare groups, partition and top             none              93, 47            93, 54
spare share of cell area (%)                none              1.86, 2.21        1.87, 2.49
spare reach, worst register (um)            none              19.6; 19.5, 18.4  17.9; 19.6, 16.7
==========================================  ================  ================  ================

The table is written by hand from the runs' reports:
``scripts/release_figures.py``
reads a release run's make log, which ``closure-2.1b`` does not have for the
top. The script now also reads the spare check's lines, and gives "none" for
a release without spares.

The partition's setup margin went from +11.0 to +39.1 ps with the new split,
and its hold margin from +12.2 to +6.8 ps, since the configuration inputs no
longer carry hold cells against a minimum delay of 0. The top and the flat
design lost setup margin on the stream data and the draw pipeline (the path
classes record, "Release run closure-2.1b"), where no spare sits on a worst
path; the flat figure of +4.2 ps is release 2.1's smallest margin.

Mutants on the global register decode
-------------------------------------

The top's sign-off draws its mutants over every module, and in
``closure-2.1b-top`` none fell in the global register decode's REVISION
logic. ``runs/mutants-2.1/kapiti_rde.toml`` is the top's configuration
with every other module of the top's mutation scope held free of mutants
(``[[mutants.keep]]``), so that the draw falls on ``top_reg_decode``. It
was run with ``--only mutants`` at seeds 1, 2 and 3, 50 mutants each, on
the RTL of ``8141ed3``:

=====  ======  ========  ==========  ===========================================
Seed   Caught  Survived  Equivalent  On the REVISION lines
=====  ======  ========  ==========  ===========================================
1      41      9         1           none
2      41      9         0           none (one on the read arm of unmapped
                                     addresses, ``target_port`` stuck at 0 in
                                     ``access_rdata <= '0``, survived)
3      40      10        0           none (one on the read arm of unmapped
                                     addresses, ``target_port`` inverted,
                                     caught)
=====  ======  ========  ==========  ===========================================

No draw reached the REVISION decode or its read arm, so the requirement that
the mutants reach REVISION is not met. The tie cells of ``top_revision`` are
kit cells and are never mutated. What stands for it is the bench's own bad
RTL: REVISION at 0x202, the decode on ``access_addr[15:3]``, a clear
started from 0x0005 and SEED written from 0x0006 each fail the tables test.
The survivors of these runs lie elsewhere in the decode (the configuration
address register's load enable and bit 2, bit 0 of the returned table word,
bit 1 of the read stage, ``!clearing`` in the acknowledge) and in the top
(``mbist_done_stage[3]``, ``test_mode`` at the core reset synchronizer).
They are weaknesses of the bench that the full draw does not show, and no
better test was written for them yet.

Weaknesses found and left
-------------------------

- The register port's urgency at the bank arbiter tops out at 3 while the
  outer ports reach 5, so a register access to a bank that port 0 keeps
  requesting can wait without bound. The specification sets no limit on
  that wait; the bench's 400-cycle time-out assumes one. Found by reading
  ``top_bank_arbiter.sv`` and by probing the bench.
- ``+test=tables`` fails in the project's own simulator with two misses
  (a table write unacknowledged, and one flow's decisions in no order) on
  release 2.0's RTL and bench as well as on release 2.1's; it passes in the
  sign-off's simulator. It follows from the wait above.
- The top's flat setup margin is +4.2 ps (stream data into ``u_port3``) and
  the top's draw class +4.8 ps at the flow's extraction.
- ``constraints/kapiti_rde/mbist.sdc`` still quotes release 1.2's spread of
  ``mbist_en`` (944 ps) in a comment.

The first two were mended in commit ``531109b``, and on ``closure-2.1c``'s
layouts the flat setup margin is +30.6 ps and the draw class +30.6 ps (run
record "Bank scheduling, SRAM setup check, bump map and BIST enable").
