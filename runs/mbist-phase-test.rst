BIST start at eight phases of mbist_en
======================================

In release 1.1 the top's BIST controller takes ``mbist_en`` directly, while
each partition passes it through a two-flop synchronizer, so the top's
controller starts two cycles before the four others. The release 1.2 ECO
(``eco/rtl_mbist_sync.patch``) puts the top's start behind the same
synchronizer. The test change is ``eco/tb_mbist_phase.patch``, which make
applies to the copy of the sources in ``build/eco/src`` after the RTL patch.

Test
----

``+test=mbist_phase`` of the RTL testbench resets the block, waits for the
table clear and sends a few packets on every port, which must all leave
before BIST. It then raises ``mbist_en`` at one of eight phases of the clk
period (1, 168, 336, 504, 671, 839, 1,007 and 1,175 ps after a rising edge),
leaves BIST with ``rst_n`` low and repeats the whole sequence for the next
phase. At each phase the following must hold:

- The stream readies are high before ``mbist_en`` rises.
- ``mbist_done`` is high after exactly 2,567 cycles, with ``mbist_fail`` low,
  and both hold for 8 more cycles.
- Exactly 40 SRAM instances are written in BIST, and every one takes its
  first write in the same cycle, the same at every phase.
- No SRAM is written between the arming of the watch and the first edge that
  samples ``mbist_en``.

A count starts with the clk edge that first samples ``mbist_en`` high as
cycle 1, as the netlist BIST testbench has always counted. 2,567 is the
figure of the final netlists in the integration notes (Memory BIST, run
``closure-1.1``). The first writes are seen by a watch in the SRAM model
(package ``fakeram_fault_pkg``, off by default), which keeps the first write
of each instance path after the testbench arms it. The watch needs no RTL
names, so it also works on netlists.

The netlist testbench ``tests/sim/mbist_tb.sv`` sweeps the same eight
phases, each from a reset, and makes the same checks. It stops at the first
failing phase, so a fault run still ends after one BIST. At the top it
expects 40 SRAMs and 2,567 cycles. In a partition alone it expects 8 SRAMs
and 2,565 cycles, because the top registers ``mbist_done`` two stages behind
the controllers.

Commands
--------

From the repository root, with the files of ``build/eco/src`` (release 1.2)
or with the test patch alone on ``rtl/`` (release 1.1), and the repository
root as include path:

.. code-block:: text

   tools/sim_rtl.sh mbist_phase.log kapiti_tb <bench files> <RTL files> +test=mbist_phase
   signoff run <copy of kapiti_rde.toml> --only bench
   scripts/sim_run.sh mbist <folder> kapiti_rde <top netlist> build/kapiti_port/final.v

Results
-------

=============================================  ==============================  ==============================
Run                                            Release 1.1                     Release 1.2 ECO
=============================================  ==============================  ==============================
RTL, simulator                                 BENCH FAIL, 8 misses            BENCH PASS, 1.4 s
RTL, sign-off bench (Verilator)                BENCH FAIL                      BENCH PASS, 1.6 s of simulation
Sign-off gate simulation, 4 starts each        final netlist fails             synthesized and final netlists
                                                                               pass
Netlist testbench, top (final netlist)         MBIST FAIL at phase 0, 7 s      MBIST PASS, 19 s
Netlist testbench, top (synthesized)           --                              MBIST PASS, 18 s
Netlist testbench, partition alone             MBIST PASS, 4 s                 partition unchanged
=============================================  ==============================  ==============================

The ECO's netlists are ``build/kapiti_rde_eco/synth/kapiti_rde.v`` and
``build/kapiti_rde_eco/final.v``, each run with release 1.1's partition
netlist. The sign-off's gate simulation ran ``+test=mbist_phase`` alone, from
a copy of the ECO's configuration.

On release 1.1 every phase gives the right count but misses the same cycle:

.. code-block:: text

   mbist_phase 0: mbist_en 1 ps after a clk edge, mbist_done after 2567 cycles, mbist_fail 0
   MISS cycle 3050 (3587388): phase 0: first BIST writes in 2 cycles; cycle 2: 8 SRAMs (kapiti_tb.dut.u_profile_ram0.u_ram); cycle 4: 32 SRAMs (kapiti_tb.dut.u_port0.u_buffer.u_bank0_ram0.u_ram)
   ...
   BENCH FAIL

With the ECO:

.. code-block:: text

   mbist_phase 0: mbist_en 1 ps after a clk edge, mbist_done after 2567 cycles, mbist_fail 0
   mbist_phase 0: first BIST write of 40 SRAMs in cycle 4
   ...
   mbist_phase 7: mbist_en 1175 ps after a clk edge, mbist_done after 2567 cycles, mbist_fail 0
   mbist_phase 7: first BIST write of 40 SRAMs in cycle 4
   BENCH PASS

The netlist testbench on the ECO's final netlist:

.. code-block:: text

   phase 7: mbist_en 1175 ps after a clk edge
   mbist_done after 2567 cycles, mbist_fail 0
   phase 7: first BIST write of 40 SRAMs in cycle 4, mbist_tb.dut.u_port0.u_buffer.u_bank0_ram0.u_ram among them
   MBIST PASS: 2567 cycles at each of 8 phases of mbist_en, 40 SRAMs first written in cycle 4

and on release 1.1's final netlists:

.. code-block:: text

   phase 0: first BIST write of 8 SRAMs in cycle 2, mbist_tb.dut.u_profile_ram0.u_ram among them
   phase 0: first BIST write of 32 SRAMs in cycle 4, mbist_tb.dut.u_port0.u_buffer.u_bank0_ram0.u_ram among them
   ERROR: tests/sim/mbist_tb.sv:141: MBIST FAIL: first BIST writes in 2 different cycles

The measured count equals the documented 2,567 on both releases, since the
partitions finish last in either. Only the same-cycle check tells the two
releases apart.

The fault runs still work with the new testbench. On the ECO's final
netlist ``sim_mbist_faults.py`` gave ``MBIST FAULTS PASS`` (40 of 40
positions in their own group and lane, 67 s wall, 3 runs at a time), and so
it did on the synthesized top (46 s wall, 4 at a time). With ``top.state3``
and ``port1.bank0.ram2`` run without the fault on the synthesized top, both
read ``no`` and the target failed, as it should. The stuck-bit model of
``sim-mbist-fault`` ended with ``MBIST FAIL: mbist_fail is 1`` on both. A
fault run still stops after one BIST, while a passing run of the top now
takes about 19 s against 4 to 5 s before. The twelve existing bench runs
pass in the sign-off bench with the patched testbench and model, with the
same figures as release 1.1's sign-off record.

Since these runs
---------------

- The sign-off runs at most twelve bench runs, and the design file had
  twelve. The phase sweep therefore follows the BIST test in the ``mbist``
  run (``+test=mbist``), as the collisions follow the throughput run;
  ``+test=mbist_phase`` still runs it alone.
- The ECO's configurations name the patched SRAM model, and the netlist
  simulations and fault runs take the model and benches from
  ``build/eco/src`` (``SIM_SOURCES``).
- The integration notes (Memory BIST) describe release 1.2.

Open points
-----------

- The partition's netlist was not run through the fault targets on its own.
- In the simulators without delays, ``mbist_en`` is never sampled in a
  metastable state, so the test shows the cycle alignment of the five
  starts, not the synchronizer's resolution.
