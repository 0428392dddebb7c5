Inputs with no fixed clock relation, release 1.2
================================================

This record lists every input of the partition ``kapiti_port`` and of the top
``kapiti_rde`` that can change with no fixed relation to the clock that
samples it, the first cells that each reaches in the four modes (func, shift,
capture and mbist), and the scheme that makes each use safe. In release 1.2
every use has a scheme. Release 1.1's top BIST start had none and is
described below with its fix.

The register port inputs (``reg_req``, ``reg_write``, ``reg_addr``,
``reg_wdata``) are timed against ``reg_clk`` at the pins, which has no
relation to ``clk``, and cross into the core domain inside the top, so they
are listed with the resets and the three test pins. The stream inputs,
``scan_in`` and the partition's decision and configuration inputs are timed
against the clock of each mode at the pins (Kapiti-RDE integration notes,
Port budgets), and ``clk``, ``reg_clk`` and ``scan_clk`` are the clocks. No
other input belongs here.

Sources
-------

The first cells were read from the final layouts of release 1.2, the
partition's ``build/kapiti_port_eco/final.odb`` and the top's
``build/kapiti_rde_eco/final.odb``, both after the ECO. ``scripts/input_fanout.tcl`` follows each
named port through buffers and inverters to the first other cells and writes
one line for each pin that it reaches, with the port, instance, cell and pin.
``make async-inputs`` writes its listings ``runs/async-inputs/kapiti_port.tsv``
and ``runs/async-inputs/kapiti_rde.tsv``.

The flops behind those cells were traced through the logic in the same
databases and agree with the crossings listings of the sign-off, which was run
on these layouts with this release's constraints (run ``closure-1.2``).
The partition's port enable reaches
1,905 flops in both, and ``mbist_en`` reaches 57 flops of the top through its
gates in both. The sign-off's check does not search shift mode, so the shift
entries rest on the constraints and the netlists alone.

Schemes
-------

====================  ==========================================================================
Scheme                Use
====================  ==========================================================================
synchronizer          two flops on the sampling clock (``kapiti_sync``)
reset synchronizer    asserted asynchronously and released through two flops
                      (``kapiti_reset_sync``), held for 16 ``clk`` cycles (``rst_n``) or 2
                      ``reg_clk`` cycles (``reg_rst_n``)
qualified             data held while a synchronized request is high, and read only once the
                      request is seen
timed                 synchronous to the sampling clock at the pin, with the port budget
static                held by case analysis in the mode, and changed only while the clocks
                      that it affects are stopped
held low              ``mbist_en`` outside mbist mode
BIST gating           ``mbist_en`` straight into logic, in mbist mode (below)
====================  ==========================================================================

``test_mode`` and ``scan_en`` change only while ``clk`` and every
``scan_clk`` bit are low, for at least one tester cycle, and ``reg_clk``
should be low too when ``test_mode`` changes (Kapiti-RDE integration notes,
Clocks, and Scan test, steps 1, 3 and 4). In shift and capture the reset
synchronizers pass ``rst_n`` and ``reg_rst_n`` straight to the logic, and the
tester moves them only while the clocks are stopped (Scan test, steps 1
and 4). Their delay is bounded to one tester period (4,000 ps) there, and to
18,816 ps (``rst_n``) and 20,000 ps (``reg_rst_n``) in func and mbist.

``mbist_en`` also gates the partitions' stream ports, credits and ingress,
egress and decision state through ``enable``, and the top's credits
(``u_credits``), register port engine and ``reg_ack``, with no synchronizer,
so that they stop as it rises. These uses are safe because traffic is stopped
before ``mbist_en`` rises and BIST ends with ``rst_n`` low, which clears
those registers before ``mbist_en`` falls (Kapiti-RDE integration notes,
Memory BIST). A flop that takes the rising edge one cycle
early or late, or goes metastable, holds only state that nothing reads during
BIST and that the reset discards, and at the falling edge every such flop is
held in reset. Note that the steps of the integration notes do not yet state
both conditions in these words. Step 2 says that packets in flight are lost, and
step 5 that BIST is left with ``rst_n`` low. With traffic running,
``in<p>_tready`` and ``out<p>_tvalid`` would fall at the neighbouring blocks
with no fixed relation to ``clk``.

The mbist SDCs bound ``mbist_en`` to 2,352 ps from the top's pin (two core
periods, to the partitions' pins, the synchronizer and the gates), to
10,000 ps at ``reg_ack``, and to 1,176 ps from the partition's pin. At SS the
latest ends read 1,163.5 ps at ``u_port3``'s pin, 1,277.0 ps at
``u_regport.access_wdata[16]``, 1,061.6 ps at ``reg_ack``, and 313.2 ps at
the partition's ``out_tvalid``, all met.

Partition
---------

===============  ==================================================  ===============  ============================================
Input            Reaches                                             Modes            Scheme
===============  ==================================================  ===============  ============================================
``rst_n``        ``u_reset_sync`` and ``u_gate_reset_sync``:         func, mbist      reset synchronizers ``u_reset_sync`` (the
                 ``stage`` and ``synced``, 4 flops (``RESETN``)                       logic's ``rst``) and ``u_gate_reset_sync``
                                                                                      (the port enable)
``rst_n``        the same clears, and ``u_bypass`` of both (2 AO22,  shift, capture   static, moved only with ``clk`` and
                 B1), through which it reaches the synchronous                        ``scan_clk`` low, delay bounded to 4,000 ps
                 resets of 1,245 flops
``test_mode``    OR3 ``_36548_`` (B), the port enable: D of 1,905    all four         static, changed only with ``clk`` and
                 flops (``u_egress`` 1,222, ``u_ingress`` 573,                        ``scan_clk`` low
                 ``u_decision`` 109, ``u_regs`` 1), ``in_tready``
                 and ``out_tvalid``. AND2 ``_37031_`` (B) with
                 ``scan_en``: the select of ``u_clock_mux``, so the
                 clock of every flop, and ENA of the 8 SRAM clock
                 gates. ``u_bypass`` of both reset synchronizers
                 (A2 through ``u_test_inv``, B2)
``scan_en``      SE of 12,666 scan flops and 931 clock gates, AND2   all four         static, changed only with ``clk`` and
                 ``_37031_`` (A)                                                      ``scan_clk`` low
``mbist_en``     ``u_mbist_sync.stage`` (DFFHQNx1, D), two flops     mbist            synchronizer ``u_mbist_sync``
                 before the start of ``u_mbist``
``mbist_en``     OR3 ``_36548_`` (C), the port enable, as for        mbist            BIST gating
                 ``test_mode``
``mbist_en``     both of the above                                   func, shift,     held low
                                                                     capture
===============  ==================================================  ===============  ============================================

The first cells are the same in each of the four partitions at the top.

Top
---

===============  ==================================================  ===============  ============================================
Input            Reaches                                             Modes            Scheme
===============  ==================================================  ===============  ============================================
``reg_req``      AND5 ``_20981_`` (A), OR2 ``_23233_`` (A), AO32     func, mbist      timed against ``reg`` at the pin.
                 ``_23236_`` (A2): D of ``u_regport.request``,                        ``request`` enters the core through the
                 ``ack`` and ``port_state[1:0]``, and the load                        synchronizer ``u_regport.u_request_sync``
                 enable of the 49 held flops below
``reg_write``    AO32 ``_24522_`` (B1): D of                         func, mbist      timed against ``reg`` at the pin, then held
                 ``u_regport.held_write``                                             data, read by the core only after the
                                                                                      synchronized request (qualified)
``reg_addr``     16 AO32 (B1): D of ``u_regport.held_addr[15:0]``    func, mbist      as ``reg_write``
``reg_wdata``    32 AO32 (B1): D of ``u_regport.held_wdata[31:0]``   func, mbist      as ``reg_write``
register port    the same cells, with the register domain on         shift, capture   timed against ``shift_top`` or ``capture``.
                 ``scan_clk[4]`` or ``clk``                                           In shift their D is not sampled
``rst_n``        ``u_core_reset_sync``: 2 flops (``RESETN``). AND2   func, mbist      reset synchronizers ``u_core_reset_sync``
                 ``_17620_`` (B) with ``reg_rst_n``:                                  and ``u_register_reset_sync``
                 ``u_register_reset_sync``, 2 flops (``RESETN``)
``rst_n``        ``rst_n`` of ``u_port0`` to ``u_port3``             func, mbist      each partition's reset synchronizers, delay
                                                                                      bounded to 18,816 ps at the pins
``rst_n``        the same clears and pins,                           shift, capture   static, moved only with ``clk`` and
                 ``u_core_reset_sync.u_bypass`` (B1) and, through                     ``scan_clk`` low, delay bounded to 4,000 ps
                 ``_17620_``, ``u_register_reset_sync.u_bypass``,
                 which reach the synchronous resets of 233 flops
                 and ``reg_ack``
``reg_rst_n``    AND2 ``_17620_`` (A): ``u_register_reset_sync``, 2  func, mbist      reset synchronizer ``u_register_reset_sync``
                 flops (``RESETN``)
``reg_rst_n``    the same AND and clears, and                        shift, capture   static, as ``rst_n``
                 ``u_register_reset_sync.u_bypass`` (B1), which
                 reaches D of ``u_regport.ack``, ``request`` and
                 ``port_state[1:0]``, and ``reg_ack``
``test_mode``    OR4 ``_17622_`` (C), the ``reg_ack`` gate. OR3      all four         static, changed only with ``clk``,
                 ``_20294_`` (B), the start of the credits and of                     ``reg_clk`` and ``scan_clk`` low
                 the register engine: D of 57 flops. AND2
                 ``_19148_`` (B) with ``scan_en``: the selects of
                 ``u_core_clock_mux`` and ``u_register_test_mux``,
                 so the clock of every flop, and ENA of the 8 SRAM
                 clock gates. ``u_register_clock_mux.u_mux`` (A2,
                 B2). ``u_bypass`` of both reset synchronizers (A2,
                 B2). ``test_mode`` of ``u_port0`` to ``u_port3``
``scan_en``      SE of 3,298 scan flops (the two of                  all four         static, changed only with ``clk`` and
                 ``u_mbist_sync`` among them) and 223 clock gates,                    ``scan_clk`` low
                 AND2 ``_19148_`` (A), ``scan_en`` of ``u_port0``
                 to ``u_port3``
``mbist_en``     ``u_mbist_sync.stage`` (SDFHx1, D), two flops       mbist            synchronizer ``u_mbist_sync``, new in
                 before ``u_mbist.active`` and ``bist_sel``                           release 1.2
``mbist_en``     OR3 ``_20294_`` (C): D of ``u_credits.count[2:0]``  mbist            BIST gating
                 and ``credit`` (4 flops), and of
                 ``u_regport.access_start``, ``engine_busy``,
                 ``engine_state[1:0]``, and ``access_write``,
                 ``access_addr[15:0]`` and ``access_wdata[31:0]``
                 through the engine's enable (53 flops). OR4
                 ``_17622_`` (D): ``reg_ack``
``mbist_en``     ``mbist_en`` of ``u_port0`` to ``u_port3``          mbist            each partition's ``u_mbist_sync`` and BIST
                                                                                      gating
``mbist_en``     all of the above                                    func, shift,     held low
                                                                     capture
===============  ==================================================  ===============  ============================================

Release 1.1's BIST start
------------------------

In release 1.1 the top's BIST controller sampled ``mbist_en`` directly. The
port's buffer tree fed AND2 ``_24428_`` (B), whose output is the D input of
``u_mbist.active`` and ``u_mbist.bist_sel``, so the controller and the
select of its eight SRAMs could take an edge in different cycles or go
metastable. This use had no scheme. The mbist SDC held ``mbist_en`` at 1 by
case analysis, so no check saw the edge, and the integration notes only asked
for ``mbist_en`` from a register on ``clk`` or changed while ``clk`` is
stopped. The same script on release 1.1's ``build/kapiti_rde/final.odb``
lists ``_24428_`` (B) among the first cells of ``mbist_en``. Release 1.2 puts
``u_mbist_sync`` (``kapiti_sync``, two flops on the core clock, like each
partition's ``u_mbist_sync``) in front of the controller, and the layout ECO
moved ``_24428_`` (B) to the synchronizer's output.

What the crossings checks see
-----------------------------

The top's crossings check times the partitions by their Liberty views, which
have no arcs behind ``rst_n`` or ``mbist_en``, so it cannot see into the
partitions. It lists the partitions' ``rst_n`` pins as ends of their own
(entry ``other``, each partition synchronizes its own reset) and does not list
their ``mbist_en`` pins at all. Each partition's own check reads its
synchronizers. The partition's lists ``mbist_en`` into ``u_mbist_sync.stage``
(``synchroniser``), the 1,905 gated flops (``other``) and ``rst_n`` into the
four flops of ``u_reset_sync`` and ``u_gate_reset_sync`` (``reset``).

Five BIST synchronizers
-----------------------

``mbist_en`` is taken by five independent synchronizers spread across the
die, one in the top and one in each partition. Arrival of a rising edge at
SS in mbist mode (``report_checks`` and
``report_arrival`` on the top's database with ``kapiti_rde_SS.spef``, scenes
set up as ``flow/corners.tcl`` does, and the partition's own path from its pin
on release 1.1's ``build/kapiti_port/final.odb`` with ``kapiti_port_SS.spef``, before the input buffer of release 1.2, which adds about 15 ps):

==============  =================  ================  ==================
Synchronizer    Partition pin, ps  First stage, ps   Clock there, ps
==============  =================  ================  ==================
``u_port0``     219.5              237.7             423
``u_port1``     731.3              749.5             425
``u_port2``     862.9              881.1             414
``u_port3``     1,163.5            1,181.7           418
top             none               723.5             412
==============  =================  ================  ==================

Inside a partition the edge takes 18.2 ps from the pin to the first stage.
The clock column gives the latest arrivals of the rising core edge, the top's
latency to the partition's ``clk`` pin plus the partition's own (275.8 ps)
where it applies. The clocks agree within 13 ps, but the edge reaches
``u_port3``'s first stage 0.94 ns after ``u_port0``'s, which is 80% of a core
cycle. A truly asynchronous edge can therefore be taken one cycle apart by
different controllers in silicon, for most of its phases and not only when a
stage goes metastable. It is never more than one cycle, since the spread is
under one period. The controllers' results are unaffected, because each tests
its own eight SRAMs, ``mbist_done`` is the AND of the five and
``mbist_fail`` the OR. ``mbist_done`` can then rise one cycle later than with
a common start. In simulation all five start in the same cycle.


Five BIST synchronizers on release 2.1
--------------------------------------

The same arrivals were measured again by ``scripts/mbist_spread.tcl`` on the
layouts of ``closure-2.1`` (release 2.1's first release run, commit
``72a8c7c``) and, to prove the script, of ``closure-2.0c`` (release 2.0).
The script runs in openroad, one session a level with the partition first.
It reads the level's layout and SS extraction as the sign-off copied them,
the kit's views as the sign-off reads them and the level's mbist
constraints, and follows a rising edge from ``mbist_en`` to each
synchronizer's first stage (``u_mbist_sync.stage``). The top's session adds
the partition's own path from its pin to the first stage to each copy's pin
arrival::

  export LAYOUT_BUILD=<build folder> PLATFORM_DIR=<ASAP7 platform>
  export CONSTRAINTS=constraints OUT_DIR=<scratch folder>
  LEVEL=kapiti_port openroad -no_splash -no_init -threads 4 -exit scripts/mbist_spread.tcl
  LEVEL=kapiti_rde openroad -no_splash -no_init -threads 4 -exit scripts/mbist_spread.tcl

``closure-2.1`` was stopped before the top's sign-off, so its top was read
from the flow's ``final.def`` and timed with the flow's extraction
(``kapiti_rde_SS.spef``). On ``closure-2.0c`` the flow's extraction put the
first stages 9 to 25 ps later than the sign-off's.

==============  =================  ===============  ===============  ===============  ===============
Synchronizer    Partition pin 2.1  First stage 2.1  Clock there 2.1  First stage 2.0  First stage 1.2
==============  =================  ===============  ===============  ===============  ===============
``u_port0``     235.8              309.9            432              276.2            237.7
``u_port1``     488.0              562.1            433              568.6            749.5
``u_port2``     718.8              792.9            419              814.3            881.1
``u_port3``     925.3              999.4            422              1,116.9          1,181.7
top             none               491.9            403              644.2            723.5
spread                             689.5                             840.7            944
==============  =================  ===============  ===============  ===============  ===============

Inside the partition the edge takes 74.1 ps from the pin to the first stage
in release 2.1 and 76.9 ps in release 2.0, not the 18.2 ps and about 15 ps
more estimated above. The input buffer ``mbist_en_input`` (``BUFx2``) drives
the whole ``mbist_en_buffered`` net, 12.2 fF at a 101 ps transition, and
takes 61.7 ps of it. The partition's own clock latency to the first stage is
279.8 ps (275.8 ps in release 2.0). Release 2.0's top, laid out again at
1 GHz, reaches the partitions' pins 20 to 240 ps sooner than release 1.2's
did, through ten slew repair buffers on the way to ``u_port3``, and release
2.1's top, with eight, sooner again on ``u_port2`` and ``u_port3``. The
clocks at the five first stages agree within 31 ps.

The spread in release 2.1 is 689.5 ps, from ``u_port0`` to ``u_port3``, 69%
of a core cycle. What is said above still holds: the controllers can start
one cycle apart, never more, and the result does not change. The release run
``closure-2.1b`` that followed at commit ``8141ed3`` laid the top out again. Its partition
gives the same 74.1 ps and 279.8 ps on its sign-off's copy, and its top,
read from the flow's DEF and extraction as ``closure-2.1``'s, reaches the
first stages at 319.5, 548.6, 769.7 and 997.7 ps and the top's at 584.1 ps,
a spread of 678.3 ps.

Not checked
-----------

- Shift mode is not searched by the sign-off's crossings check. Its entries
  above come from the shift SDCs and the netlists.
- The sums of the top's and the partition's delays above come from two
  sessions. The partition's session drives its pin from the SDC's
  ``BUFx4_ASAP7_75t_R`` model, not from the top's buffer.
