Release 1.2: the top's BIST start through a synchronizer, as a functional ECO
============================================================================

Release 1.1's top fed the ``mbist_en`` pin straight into its BIST
controller: ``u_mbist`` of ``kapiti_rde`` had ``.start (mbist_en)``, and
``kapiti_mbist`` samples its start in two flops (``active`` and
``bist_sel``), through AND2 ``_24428_`` in the routed netlist. Each
partition passes the same pin through ``u_mbist_sync`` first. ``mbist_en``
has no fixed relation to ``clk``, so the top's controller could start in
another cycle than the partitions' controllers, or take the edge in one of
its two flops and not the other. The sign-off's crossings check did not see
it, because every mode's SDC held ``mbist_en`` constant. The finding comes
from a review of release 1.1, and release 1.1's README had listed it as
noticed and not settled. The RTL is frozen, so the fix is a functional ECO on
the signed-off layouts.

Changes
-------

=====================================  =====================================================================
Change                                 Where
=====================================  =====================================================================
the top's BIST start through           ``eco/rtl_mbist_sync.patch``: ``u_mbist_sync`` (``kapiti_sync``, two
``kapiti_sync``                        flops on ``core_clk``) in front of ``u_mbist.start``
BIST run at eight phases of            ``eco/tb_mbist_phase.patch``, ``runs/mbist-phase-test.rst``
``mbist_en``
``mbist_en`` free in mbist mode        ``constraints/*/mbist.sdc``: bounded to 2,352 ps across the top,
                                       10,000 ps at ``reg_ack`` and 1,176 ps in a partition, no hold check;
                                       ``[[crossing]]`` entries in both levels' configurations
inputs with no fixed clock relation    ``runs/async-inputs.rst``, ``make async-inputs``
layout ECO of the top                  ``eco/mbist_sync.tcl``
layout ECO of the partition            ``eco/port_input_buffer.tcl``: an input buffer on ``mbist_en``
sign-off of release 1.2                ``signoff/kapiti_port_eco.toml``, ``signoff/kapiti_rde_eco.toml``,
                                       each with a ``[frozen]`` table against release 1.1's layout
=====================================  =====================================================================

``rtl/``, ``tb/`` and the flow keep release 1.1's state, so that make
rebuilds release 1.1's layouts as the ECO's start (``build/kapiti_port`` and
``build/kapiti_rde``). ``eco/eco.mk`` copies ``rtl/``, ``tb/``, ``models/``
and ``tests/sim/`` to ``build/eco/src`` and applies the patches there. The
ECO's sign-off, the netlist simulations and the own checks read the patched
copies, and the ECO's layouts are in ``build/kapiti_port_eco`` and
``build/kapiti_rde_eco``. The top synthesized from the patched RTL
(``build/kapiti_rde_eco/synth``) is the reference of the sign-off's ``equiv``
check and is not laid out. ``signoff/kapiti_port.toml`` and
``signoff/kapiti_rde.toml`` describe release 1.1's layouts and serve the
landing checks' early sign-off of the start's placement; with release 1.2's
mbist constraints they would not pass a whole sign-off of those layouts.

Listing of asynchronous inputs
------------------------------

``runs/async-inputs.rst`` lists, for both levels, every input that can change
with no fixed relation to the clock that samples it, the first cells that it
reaches in each mode and the scheme of each use. Release 1.1's top BIST
start was the one use without a scheme. The other uses of ``mbist_en``
(the partitions' port enable, the top's credits, register-port engine and
``reg_ack``) stop that logic as BIST starts, and the reset that ends BIST
clears what they leave. The integration notes (Memory BIST) now state that
sequence: traffic stopped before ``mbist_en`` rises, and ``rst_n`` lowered
before ``mbist_en`` falls.

Layout ECO of the top
---------------------

``eco/mbist_sync.tcl`` reads release 1.1's routed top (``final.odb``, with
fill) and:

1. finds the loads of ``mbist_en``'s buffer tree whose fan-out reaches only
   the controller's registers: pin B of ``_24428_``, which feeds
   ``u_mbist.active`` and ``u_mbist.bist_sel``;
2. chooses the clock leaf. Of the ungated core leaves that clock flops
   within 20 um of ``u_mbist.bist_sel``, it takes the one whose flops have
   the most hold slack on the flow's extraction;
3. adds ``u_mbist_sync.stage$_DFF_P_`` and ``u_mbist_sync.q$_DFF_P_``
   (``SDFHx1_ASAP7_75t_R``, the names that synthesis gives the RTL's
   registers) and an ``INVx2`` after each, since the scan flop has only an
   inverted output. Each cell takes the start of the nearest run of RVT
   fillers that it fits in, by the controller;
4. connects the first stage to the buffered ``mbist_en`` that fed
   ``_24428_``, both clock pins to the chosen leaf, the scan enables to
   that of the nearest flop on the leaf, and stitches both flops in front of
   that flop in its chain. ``_24428_`` B moves to the second stage's
   inverter;
5. routes the changed nets with an incremental global route and the
   detailed router, extracts, and reports every mode.

The flow's last stage (``flow/finish.tcl``) then fills the rest of the taken
runs, writes the layout and extracts it. No violation was left, so nothing
was repaired.

The first version put the flops on the controller's own leaf
(``clknet_leaf_53``, 18 sinks). The two more sinks slowed its edge by
0.8 ps, and the sign-off's timing (run ``eco-trial-a``) read a scan hop
onto ``u_bank3.state_ce`` on that leaf at 15.7 ps of hold in shift at FF,
under release 1.1's 16.6 ps. The leaf is now chosen by its flops' hold
slack:

.. code-block:: text

   leaf clknet_leaf_53__04004_: 18 sinks, worst hold slack 19.1 ps
   leaf clknet_leaf_58__04004_: 8 sinks, worst hold slack 26.8 ps
   leaf clknet_leaf_57__04004_: 33 sinks, worst hold slack 20.7 ps
   leaf clknet_leaf_52__04004_: 9 sinks, worst hold slack 23.0 ps
   clock leaf of the synchronizer: clknet_leaf_58__04004_
   stitched in front of u_bank1.profile_ce$_SDFF_PP0_ (18.954 um away), scan input _01075_

With leaf 58 the flow's worst hold is 18.1 ps in every FF scene, as in
release 1.1. The chain of ``u_bank1.profile_ce`` grows from 412 to 414
flops, and the top's eight chains hold 412 to 414 flops.

Layout ECO of the partition
---------------------------

With ``mbist_en`` free in mbist mode, the sign-off's ``electrical`` check of
the partition failed on release 1.1's layout (run ``eco-trial-a``):

.. code-block:: text

   FAIL  electrical   24 of 25 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_en

The flow had left the pin without an input buffer because it was constant in
every mode. ``eco/port_input_buffer.tcl`` places ``mbist_en_input``
(``BUFx2_ASAP7_75t_R``) in fill 3.7 um from the pin, drives the pin's two
loads from it (``u_mbist_sync.stage`` and the port enable's OR3) and routes
the two nets again. The partition's layout is therefore not release 1.1's:
it differs by that buffer and those two nets, and its GDS differs with them.
The partition's start (``build/kapiti_port``) is release 1.1's.

Frozen layout
-------------

The sign-off's ``frozen`` check compares each level with release 1.1's
routed DEF, keeping pins, pin order, outline and placement (no start cell
moved or removed). Fill is not counted as cells.

==========  ===========  =============  =============  ===========  =============
Level       Cells added  Cells removed  Cells resized  Cells moved  Nets rerouted
==========  ===========  =============  =============  ===========  =============
partition   1            0              0              0            2
top         4            0              0              0            10
==========  ===========  =============  =============  ===========  =============

Trials
------

==============  ===========================================================================
Run             What it was
==============  ===========================================================================
eco-trial-a     sign-off of the partition's timing with the new mbist SDC on release 1.1's
                layout, and of the top's logic and timing after the ECO on the controller's
                own leaf (in the work tree)
eco-trial-b     whole sign-off of both levels after both ECOs, with the top on leaf 58, the
                netlist simulations and the own checks (in the work tree); every check passed
                but ``record``, which had no rows for the new configurations yet
==============  ===========================================================================

Release run
-----------

Run ``closure-1.2``: ``make -j2 signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8 THREADS=8`` in a clean clone of commit ``e743d11`` with an
empty build folder, from 13:51 UTC to 16:15 UTC, with the release sign-off
of the partition running beside it from 14:48 UTC. It synthesized both
levels and release 1.2's top, rebuilt release 1.1's layouts, applied both
ECOs, wrote the hand-off, ran ``signoff run`` on ``kapiti_port_eco`` and then
``kapiti_rde_eco``, and ran the project's own checks (``sim-netlist`` and
``own-checks``). ``runs/signoff.csv`` was renewed by ``--record`` for the
two new configurations; release 1.1's rows stay beside them.

A first attempt at commit ``54567da`` (13:17 to 13:51 UTC) was stopped when
its partition sign-off ran release 1.1's configuration, whose layout has no
GDS in a release 1.2 build; ``make signoff`` now names the ECO's
configurations.

The start is release 1.1's. The rebuilt ``final.def`` of both levels and both
synthesized netlists are byte for byte those of run ``closure-1.1``:

.. code-block:: text

   kapiti_port/final.def             f557e630196d  (closure-1.1: f557e630196d)
   kapiti_rde/final.def              cfb2ab3447ce  (closure-1.1: cfb2ab3447ce)
   kapiti_port/synth/kapiti_port.v   93705b569f3c  (closure-1.1: 93705b569f3c)
   kapiti_rde/synth/kapiti_rde.v     590add97c6df  (closure-1.1: 590add97c6df)

The first twelve hex digits of each file's MD5 sum are given. The ECO's
layouts (``kapiti_port_eco/final.def`` and ``kapiti_rde_eco/final.def``)
are those of run ``eco-trial-b``.

Partition, ``signoff/kapiti_port_eco.toml``, 35 minutes at 8 cores:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        81 of 81 items passed
   PASS  bench        15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kapiti_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top, ``signoff/kapiti_rde_eco.toml``, 46 minutes at 8 cores, with the
partition's run above:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  frozen       4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        81 of 81 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS kapiti_rde_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The netlist simulations of the run passed: the shift through all 72 chains
(53,962 flops), the four-state reset of both levels, and memory BIST at each
of eight phases of ``mbist_en``:

.. code-block:: text

   SCAN PASS: 72 chains, 53962 flops, 2376 cycles
   RESET X PASS: 11 control outputs known for 600 cycles after reset
   MBIST PASS: 2567 cycles at each of 8 phases of mbist_en, 40 SRAMs first written in cycle 4

The per-SRAM fault runs (``make sim-mbist-faults-all``) on the run's
netlists passed, 40 runs in 84 s at three at a time:

.. code-block:: text

   MBIST FAULTS PASS: each of 40 SRAMs fails BIST alone, in its own group and lane

The release sign-off (run ``release-1.2``), ``signoff run --release`` on the
run's layouts, gave SIGNOFF PASS at both levels with nothing open. Every
figure equals the closure run's but the RTL simulation's wall time:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kapiti_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed
   SIGNOFF PASS kapiti_rde_eco: 31 passed; not applicable: antenna, rebuilt, faults

Against release 1.1
-------------------

Every figure of release 1.1 (run ``closure-1.1``) and release 1.2 (run
``closure-1.2``) that the targets name, as ``scripts/release_figures.py``
writes them from the two runs' sign-off reports, own-check logs and make
logs. "Margin kept" compares the slack, separation, share, drop and area
figures, for which less margin is worse.

.. code-block:: text

   python3 scripts/release_figures.py \
     --release 1.1 <closure-1.1 build> <closure-1.1 make log> kapiti_port kapiti_rde \
     --release 1.2 <closure-1.2 build> <closure-1.2 make log> kapiti_port_eco kapiti_rde_eco

==============================================  =======================  =======================  ===========
Figure                                          1.1                      1.2                      Margin kept
==============================================  =======================  =======================  ===========
partition setup slack, func SS (ps)             69.1                     69.1                     yes
partition hold slack, func SS (ps)              26.5                     26.5                     yes
partition setup slack, func TT (ps)             188.4                    188.4                    yes
partition hold slack, func TT (ps)              20.7                     20.7                     yes
partition setup slack, func FF (ps)             247.8                    247.8                    no
partition hold slack, func FF (ps)              11.5                     11.5                     yes
partition setup slack, shift SS (ps)            1,579.4                  1,579.4                  yes
partition hold slack, shift SS (ps)             26.5                     26.5                     yes
partition setup slack, shift TT (ps)            1,684.5                  1,684.5                  yes
partition hold slack, shift TT (ps)             20.7                     20.7                     yes
partition setup slack, shift FF (ps)            1,743.5                  1,743.5                  yes
partition hold slack, shift FF (ps)             13.2                     13.2                     yes
partition setup slack, capture SS (ps)          1,415.6                  1,415.6                  yes
partition hold slack, capture SS (ps)           26.5                     26.5                     yes
partition setup slack, capture TT (ps)          1,560.7                  1,560.7                  yes
partition hold slack, capture TT (ps)           20.7                     20.7                     yes
partition setup slack, capture FF (ps)          1,634.2                  1,634.2                  yes
partition hold slack, capture FF (ps)           11.5                     11.5                     yes
partition setup slack, mbist SS (ps)            69.1                     69.1                     yes
partition hold slack, mbist SS (ps)             26.5                     26.5                     yes
partition setup slack, mbist TT (ps)            188.4                    188.4                    yes
partition hold slack, mbist TT (ps)             20.7                     20.7                     yes
partition setup slack, mbist FF (ps)            248.6                    247.8                    no
partition hold slack, mbist FF (ps)             11.5                     11.5                     yes
top setup slack, func SS (ps)                   55.4                     55.4                     yes
top hold slack, func SS (ps)                    41.7                     41.7                     yes
top setup slack, func TT (ps)                   243.3                    243.2                    no
top hold slack, func TT (ps)                    27.3                     27.3                     yes
top setup slack, func FF (ps)                   322.5                    321.9                    no
top hold slack, func FF (ps)                    15.2                     15.2                     yes
top setup slack, shift SS (ps)                  2,098.3                  2,098.8                  yes
top hold slack, shift SS (ps)                   41.7                     41.7                     yes
top setup slack, shift TT (ps)                  2,345.6                  2,345.6                  yes
top hold slack, shift TT (ps)                   27.3                     27.3                     yes
top setup slack, shift FF (ps)                  2,474.4                  2,472.7                  no
top hold slack, shift FF (ps)                   16.6                     16.6                     yes
top setup slack, capture SS (ps)                1,783.7                  1,783.7                  yes
top hold slack, capture SS (ps)                 41.7                     41.7                     yes
top setup slack, capture TT (ps)                2,113.1                  2,113.1                  yes
top hold slack, capture TT (ps)                 27.3                     27.3                     yes
top setup slack, capture FF (ps)                2,290.3                  2,290.4                  yes
top hold slack, capture FF (ps)                 15.2                     15.2                     yes
top setup slack, mbist SS (ps)                  55.4                     55.4                     yes
top hold slack, mbist SS (ps)                   41.7                     41.7                     yes
top setup slack, mbist TT (ps)                  243.3                    243.2                    no
top hold slack, mbist TT (ps)                   27.3                     27.3                     yes
top setup slack, mbist FF (ps)                  322.5                    321.9                    no
top hold slack, mbist FF (ps)                   15.2                     15.2                     yes
flat setup slack, func SS (ps)                  43.9                     43.9                     yes
flat hold slack, func SS (ps)                   27.4                     27.4                     yes
flat setup slack, func FF (ps)                  330.5                    331.4                    yes
flat hold slack, func FF (ps)                   13.2                     13.2                     yes
flat setup slack, shift SS (ps)                 1,773.1                  1,773.1                  yes
flat hold slack, shift SS (ps)                  42.0                     42.0                     yes
flat setup slack, shift FF (ps)                 2,297.3                  2,297.3                  yes
flat hold slack, shift FF (ps)                  14.3                     14.3                     yes
flat setup slack, capture SS (ps)               1,777.5                  1,775.7                  no
flat hold slack, capture SS (ps)                27.4                     27.4                     yes
flat setup slack, capture FF (ps)               2,295.4                  2,294.8                  no
flat hold slack, capture FF (ps)                13.2                     13.2                     yes
flat setup slack, mbist SS (ps)                 43.9                     43.9                     yes
flat hold slack, mbist SS (ps)                  27.4                     27.4                     yes
flat setup slack, mbist FF (ps)                 343.0                    331.4                    no
flat hold slack, mbist FF (ps)                  13.2                     13.2                     yes
shift edges, smallest separation SS (ps)        430.0                    430.0                    yes
shift edges, smallest separation FF (ps)        594.4                    594.4                    yes
partition SLVT share (%)                        0.600                    0.600                    yes
partition hold buffers, share of cell area (%)  2.480                    2.480                    yes
partition IR drop, sign-off functional (%)      0.198                    0.198                    yes
partition IR drop, own map func (%)             0.200                    0.200                    yes
partition IR drop, own map shift (%)            0.317                    0.317                    yes
partition cells after layout                    42,371                   42,372
partition cell area (um2)                       7,794.8                  7,794.9
partition die area (um2)                        24,680.9                 24,680.9                 yes
partition power, functional workload (mW)       43.0                     43.0
top SLVT share (%)                              4.520                    4.520                    yes
top hold buffers, share of cell area (%)        3.570                    3.570                    yes
top IR drop, sign-off functional (%)            1.488                    1.488                    yes
top IR drop, own map func (%)                   1.700                    1.700                    yes
top IR drop, own map shift (%)                  1.114                    1.114                    yes
top cells after layout                          23,448                   23,452
top cell area (um2)                             3,207.0                  3,207.8
top die area (um2)                              146,677.1                146,677.1                yes
top power, functional workload (mW)             206.5                    206.5
scan_clk[0]: chains, flops a chain              16, 791 to 792           16, 791 to 792
scan_clk[1]: chains, flops a chain              16, 791 to 792           16, 791 to 792
scan_clk[2]: chains, flops a chain              16, 791 to 792           16, 791 to 792
scan_clk[3]: chains, flops a chain              16, 791 to 792           16, 791 to 792
scan_clk[4]: chains, flops a chain              8, 412 to 412            8, 412 to 414
shift through every chain                       72 chains, 53,960 flops  72 chains, 53,962 flops
bench segment cycles                            1                        1
bench decision cycles                           3.839                    3.839
bench latency cycles                            20                       20
bench mbist cycles                              2,567                    2,567
bench collide lost cycles                       0                        0
==============================================  =======================  =======================  ===========

The script's verdict:

.. code-block:: text

   FAIL release figures: 10 of 78 figures with a margin lost some against 1.1

Ten figures lost some margin. None comes from a cell or wire that the ECO
changed on the path:

- The top's setup in func and mbist at TT and FF and in shift at FF, and the
  flat check's capture setup at SS and FF, are port paths. The SDCs take
  their budgets from the register nearest the clock's mean arrival
  (``at_mean_arrival``), and the two new flops moved that register (in shift
  at FF from ``u_bank1.u_draw.rng_next[1]`` to ``u_clear.ready``), which
  moved the clock's port budgets by up to 1.8 ps. The stream ports' hold at
  FF, which the table does not list, fell by 0.5 ps for the same reason
  (north 27.3 to 26.8 ps, south 28.5 to 28.0 ps).
- The partition's setup in mbist at FF and the flat check's setup in mbist at
  FF: mbist mode now also times the paths that ``mbist_en`` held at 1 used to
  cut, so its figures are now the func figures (247.8 ps and 331.4 ps).
- The partition's setup in func at FF fell by 0.014 ps (247.800 to
  247.786 ps), on the path from ``dec_credit`` to ``u_ingress.ready_q``. Its
  cells are release 1.1's; the cause was not looked into.

The script was seen to fail once, on release 1.1's reports with the top's
hold at FF in func lowered to 12.1 ps:

.. code-block:: text

   top hold slack, func FF (ps)                    15.2                     12.1                     no
   FAIL release figures: 1 of 78 figures with a margin lost some against 1.1

Not checked
-----------

- The five synchronizers' resolution of a metastable edge is not simulated;
  the simulators have no delays, so the same-cycle check of the bench holds
  in simulation only. In silicon the controllers can start one cycle apart
  (``runs/async-inputs.rst``).
- The top's synthesis from release 1.2's RTL (15,834 cells) is not laid
  out; the layout keeps release 1.1's netlist (15,944 cells in synthesis)
  with the ECO's four cells, and the sign-off proves it equal to the new
  one.
- The partition's netlist alone was not run through the per-SRAM fault
  runs; the top's runs cover its eight SRAMs in each of the four copies.
