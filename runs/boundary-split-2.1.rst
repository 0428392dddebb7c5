Decision and configuration split from measured arrivals
=======================================================

The decision interface (``dec_credit``, ``dec_rsp_*`` in, ``dec_req_*`` out)
and the configuration bus (``cfg_valid``, ``cfg_write``, ``cfg_addr*``,
``cfg_wdata*`` in, ``cfg_ack``, ``cfg_rdata*`` out) of ``kapiti_port`` are
registered in the partition and in the top. Release 2.0 gave the top 61% of
the period less the setup uncertainty on every one of these ports (589 ps at
1.000 ns) as the partition's input and output delay, and 0 as the minimum.
On closure-2.0c's layouts that left the partition's worst setup end,
``cfg_wdata[4]`` to ``u_regs.hold_cap[5]``, at +11.0 ps at SS, while the top's
arrivals used little more than half of its 589 ps. That path carries two
hold buffers from the partition's input (``hold8036`` and ``hold8037``,
40.6 ps each) and a third before the register (``hold10479``, 29.2 ps),
which hold repair put there against the minimum input delay of 0.

The split was derived again from arrivals measured on both sides, at SS for
setup and FF for hold, on closure-2.0c's routed layouts with the sign-off's
extracted parasitics.

Method
------

``scripts/boundary_arrivals.tcl`` runs in openroad, one level and one corner
a session. It reads the sign-off's copy of the level's layout and SPEF, the
kit's views as the sign-off reads them, and the level's functional
constraints, with clocks propagated.

- Partition: the slack of every decision and configuration port at the
  constraints' own budgets is kept, then every one of these delays is set to
  0 against the same reference register. At SS the setup slack then gives
  what the partition needs of the period less the setup uncertainty (pin to
  register including setup and the capture clock, or register to pin), at
  FF the hold slack is the partition's own hold margin.
- Top: the partition is the Liberty view of the same layout. At each copy's
  pins the arrival from the top's registers (inputs) and the required time
  of the top's registers (outputs) are counted from the copy's reference
  clock, which is the clock's arrival at the copy's ``clk`` pin plus the
  partition's own latency from ``clk`` to its reference register.

Every figure counts from the reference register that ``at_mean_arrival``
picks, timed as the timer times it with ``-reference_pin``: the late arrival
at SS and the early one at FF, as the paths' reports show
(``u_buffer.next_table[504][5]`` at 277.5 ps behind ``clk`` at SS,
``u_buffer.next_table[486][0]`` at 140.7 ps at FF).

The commands, for each corner (SS, FF), the partition first because the top
reads its reference latency::

  export LAYOUT_BUILD=<closure-2.0c build folder> PLATFORM_DIR=<ASAP7 platform>
  export CONSTRAINTS=constraints OUT_DIR=<scratch folder> CORNER=SS
  LEVEL=kapiti_port openroad -no_splash -no_init -threads 1 -exit scripts/boundary_arrivals.tcl
  LEVEL=kapiti_rde openroad -no_splash -no_init -threads 1 -exit scripts/boundary_arrivals.tcl

Each session writes ``<level>_<corner>.tsv`` with one line per port (per copy
at the top) and its far end. On release 2.1's layouts the same commands run
with ``LAYOUT_BUILD`` pointing at that build. The partition's needs do not
depend on the budgets in the constraints, only the slack at the budgets does:
release 2.0's slack was taken with ``CONSTRAINTS`` at release 2.0's
constraints (fce445b), the 2.1 slack with the new ones.
The four sessions took about 2 minutes each for the partition and 4 for the
top.

Measured arrivals
-----------------

Setup at SS, in ps of the 965 ps (period less setup uncertainty), worst port
of each group over all four copies:

============  =========  ============================================  =====  =====================================================  ===  =====
Group         Partition  Partition's worst end                         Top    Top's worst end                                        Sum  Spare
============  =========  ============================================  =====  =====================================================  ===  =====
decision in   327.3      ``dec_rsp_valid`` to                          381.6  ``u_bank2.decision_valid`` to ``u_port2/dec_rsp_dup``  709  256
                         ``u_decision.response_count[2]``
config in     365.0      ``cfg_wdata[4]`` to ``u_regs.hold_cap[5]``    318.2  ``u_decode.cfg_addr[3]`` to ``u_port2/cfg_addr[3]``    683  282
decision out  201.6      ``u_ingress.req_valid`` to ``dec_req_valid``  503.0  ``u_port3/dec_req_valid`` to                           705  260
                                                                              ``u_corridor_p3.top_dec_req_flow[9]``
config out    182.3      ``u_regs.cfg_rdata[1]`` to ``cfg_rdata[1]``   557.8  ``u_port0/cfg_ack`` to                                 740  225
                                                                              ``u_corridor_p0.top_cfg_rdata[15]``
============  =========  ============================================  =====  =====================================================  ===  =====

Hold at FF, in ps. For inputs, the partition's hold slack with a minimum
input delay of 0 and the top's earliest arrival. For outputs, the
partition's earliest clock-to-pin delay (hold slack with a minimum output
delay of 0, plus the 8 ps hold uncertainty) and the top's hold requirement
at the pin, its own uncertainty included:

============  =========  =======================================================  =====  ===========================================================
Group         Partition  Partition's worst end                                    Top    Top's worst end
============  =========  =======================================================  =====  ===========================================================
decision in   15.5       ``dec_rsp_seq[1]`` to ``u_decision.response_seq[3][1]``  54.1   ``u_credits.credit`` to ``u_port1/dec_credit``
config in     15.9       ``cfg_write`` to ``u_regs.cfg_rdata[26]``                47.5   ``u_decode.cfg_valid[1]`` to ``u_port1/cfg_valid``
decision out  73.3       ``u_ingress.req_flow[1]`` to ``dec_req_flow[1]``         18.7   ``u_port1/dec_req_flow[8]`` to ``u_queue1.entry_flow[38]``
config out    65.8       ``u_regs.cfg_rdata[19]`` to ``cfg_rdata[19]``            7.2    ``u_port2/cfg_rdata[13]`` to ``u_decode.access_rdata[13]``
============  =========  =======================================================  =====  ===========================================================

New split
---------

Each maximum budget (the top's side) is the top's figure plus half of the
spare time, (965 + top - partition) / 2, rounded to a whole percent of the
period less the setup uncertainty:

============  ===========  =====  ==================
Group         Even split   Share  Budget at 1.000 ns
============  ===========  =====  ==================
decision in   509.7 ps     53%    511 ps
config in     459.1 ps     48%    463 ps
decision out  633.2 ps     66%    637 ps
config out    670.3 ps     69%    666 ps
============  ===========  =====  ==================

The top's outputs take the larger share because the partition's requests and
read data are captured in the outer partitions' corridor registers and the
top's queues, further from the pins than the top's registers that drive the
partition's inputs.

The minimum input delay credits half of the top's earliest arrival, rounded
down to 5 ps: 25 ps on ``dec_*`` and 20 ps on ``cfg_*``. At the outputs the
top's shortest paths need the partition to hold its value 18.7 and 7.2 ps
past the edge, while the minimum output delay of 0 promised only the 8 ps
hold uncertainty. The new minimum output delays of -35 ps (``dec_*``) and
-25 ps (``cfg_*``) make the partition hold its outputs 43 and 33 ps, about
half way between the top's requirement and the 73.3 and 65.8 ps that the
partition gives today.

Before and after
----------------

Slack of the worst port in each group, in ps. The partition's figures at
the new budgets were measured on the same layouts with the new constraints,
the top's are its measured figures against the budget:

================  ========  ========  ===============  ===============  ========  ========
Budget            2.0       2.1       Partition, 2.0   Partition, 2.1   Top, 2.0  Top, 2.1
================  ========  ========  ===============  ===============  ========  ========
decision in max   589       511       +48.7            +126.7           +207.4    +129.4
config in max     589       463       +11.0            +137.0           +270.8    +144.8
decision out max  589       637       +174.4           +126.4           +86.0     +134.0
config out max    589       666       +193.7           +116.7           +31.2     +108.2
decision in min   0         25        +15.5            +40.5            +54.1     +29.1
config in min     0         20        +15.9            +35.9            +47.5     +27.5
decision out min  0         -35       +65.3            +30.3            -10.7     +24.3
config out min    0         -25       +57.8            +32.8            +0.8      +25.8
================  ========  ========  ===============  ===============  ========  ========

With release 2.0's budgets the top's side of the decision outputs' hold was
not covered by the constraints (-10.7 ps). The layouts met hold there only
because the partition's outputs were slower than the constraints asked.

From the new constraints on closure-2.0c's partition layout::

  kapiti_port SS config_in cfg_wdata[4] slack_max 137.0 u_regs.hold_cap[5]$_SDFFE_PP1P_/D
  kapiti_port SS decision_in dec_rsp_valid slack_max 126.7 u_decision.response_count[2]$_SDFF_PP0_/D
  kapiti_port FF decision_out dec_req_flow[1] slack_min 30.3 u_ingress.req_flow[1]$_DFFE_PP_/QN

Unchecked and open
------------------

- Release 2.0's record gives +11.4 ps for ``cfg_wdata[4]``. The sign-off's
  own setup report of closure-2.0c and this measurement both give +11.0 ps.
- The two sides add up to less than the top's own path through the
  partition's view: ``u_port0/cfg_ack`` to
  ``u_corridor_p0.top_cfg_rdata[15]`` was +216.0 ps in the release's path
  classes, and 965 - 173.6 - 557.8 = 233.6 ps here. About 3 ps of this is
  the view's clock-to-output arc, the rest was not traced. The margins above
  are about 100 ps, so the gap is covered, but the sums here are optimistic
  by that much.
- The worst ends of a group at the two sides are on different ports, so each
  sum is pessimistic for any one port (``cfg_wdata[4]`` arrives at the copies
  at 221.0 ps at most, not 318.2).
- The top's side was measured with the partition's Liberty views, not flat.
  TT was not measured. The memory test mode reads the same functional
  constraints and was not measured separately.
- The partition's figures will move on release 2.1's layouts: with the
  positive minimum input delays the hold repair has less to pad, and
  ``cfg_wdata[4]``'s 110 ps of hold buffers may go. The top's side is not
  checked against these budgets by the sign-off, which times the top through
  the partition's view, so the top's margins must be measured again with
  this script.
- No sign-off was run on the new constraints (no layout was built with
  them). ``signoff validate signoff/kapiti_port.toml`` passed on the new
  port entries.

Measured on release 2.1
-----------------------

The same commands ran on the layouts of release 2.1's first release run,
``closure-2.1`` (commit ``72a8c7c``), with release 2.1's constraints. That
run was stopped after its partition's sign-off failed one check (below),
before the top's sign-off had copied the top's layout and extracted it. The
partition was therefore measured as above, on the sign-off's copy and SPEF.
The top was measured on a database read from the flow's own ``final.def`` of
the top (with the kit's LEF files and the partition's abstract) and with the
flow's extraction (``kapiti_rde_SS.spef`` and ``kapiti_rde_FF.spef``) in
place of the sign-off's. ``LAYOUT_BUILD`` pointed at a scratch folder that
holds these under the names the script reads, with the partition's views of
``closure-2.1``. On ``closure-2.0c``'s top a database read the same way gave
the sign-off copy's ``mbist_en`` arrivals (``scripts/mbist_spread.tcl``) to
the 0.1 ps with the same SPEF. The flow's extraction in place of the
sign-off's made the worst figure of each group at SS 2.6 to 14.9 ps larger
there, so the top's setup margins below are low by up to about 15 ps. Its FF
figures moved by 1.7 ps at most.

Margins in ps at the new budgets. "Expected" is the 2.1 column of the
table above (release 2.1's constraints on ``closure-2.0c``'s layouts),
"measured" is ``closure-2.1``. The columns marked 2.1b are the release
run ``closure-2.1b`` that followed at commit ``8141ed3`` (below), measured
the same way:

================  ======  ==================  ==================  ==================  ============  ============  ============
Budget            2.1 ps  Partition expected  Partition measured  Partition, 2.1b     Top expected  Top measured  Top, 2.1b   
================  ======  ==================  ==================  ==================  ============  ============  ============
decision in max   511     +126.7              +103.5              +103.5              +129.4        +123.4        +100.9
config in max     463     +137.0              +44.1               +44.0               +144.8        +165.9        +138.2
decision out max  637     +126.4              +108.0              +108.0              +134.0        +245.3        +176.6
config out max    666     +116.7              +122.6              +122.6              +108.2        +113.3        +93.6
decision in min   25      +40.5               +13.9               +13.9               +29.1         +29.4         +33.5
config in min     20      +35.9               +14.4               +31.8               +27.5         +25.1         +29.1
decision out min  -35     +30.3               +28.0               +28.0               +24.3         +29.7         +19.6
config out min    -25     +32.8               +34.6               +34.6               +25.8         +35.4         +11.9
================  ======  ==================  ==================  ==================  ============  ============  ============

Worst ends measured:

================  =================================================  ==============================================================
Budget            Partition                                          Top
================  =================================================  ==============================================================
decision in max   ``dec_credit`` to ``u_ingress.credits[2]``         ``u_bank3.decision_port[0]`` to ``u_port1/dec_rsp_seq[7]``
config in max     ``cfg_addr[3]`` to ``u_regs.cfg_rdata[30]``        ``u_decode.cfg_addr[0]`` to ``u_port2/cfg_addr[0]``
decision out max  ``u_ingress.req_flow[0]`` to ``dec_req_flow[0]``   ``u_port2/dec_req_valid`` to ``u_queue2.entry_flow[36]``
config out max    ``u_regs.cfg_rdata[7]`` to ``cfg_rdata[7]``        ``u_port2/cfg_ack`` to ``u_decode.access_rdata[10]``
decision in min   ``dec_rsp_dup`` to ``u_decision.response_dup[2]``  ``u_credits.credit`` to ``u_port1/dec_credit``
config in min     ``cfg_wdata[0]`` to ``u_regs.age_limit[0]``        ``u_decode.cfg_valid[1]`` to ``u_port1/cfg_valid``
decision out min  ``u_ingress.req_flow[8]`` to ``dec_req_flow[8]``   ``u_port1/dec_req_flow[6]`` to ``u_queue1.entry_flow[36]``
config out min    ``u_regs.cfg_rdata[1]`` to ``cfg_rdata[1]``        ``u_port0/cfg_rdata[7]`` to ``u_corridor_p0.top_cfg_rdata[7]``
================  =================================================  ==============================================================

In ``closure-2.1`` the top's side kept or gained its expected margins,
within 6 ps where it lost. Its decision outputs gained 111 ps, since their latest capture is
now 391.7 ps from the copy's reference clock (``u_queue2.entry_flow[36]``)
against 503.0 ps at ``u_corridor_p3.top_dec_req_flow[9]``.

The partition kept less than expected on three of the four setup budgets,
and on the configuration inputs 44.1 ps in place of 137.0 ps. It was
synthesized and repaired against the new budgets, and its read decode now
needs 457.9 ps from ``cfg_addr[3]`` (release 2.0: 354.5 ps on the same
port, 365.0 ps at worst on ``cfg_wdata[4]``). The decision inputs need
350.5 ps against 327.3 ps, the decision outputs 220.0 ps against 201.6 ps.
The time that the split moved to the partition went into slower logic
from synthesis and was not kept as margin.

At FF the partition's inputs keep 13.9 and 14.4 ps against the expected
40.5 and 35.9 ps. Hold repair took the new minimum input delays as credit
and padded only to its own margin, so with a minimum delay of 0 the
partition now misses hold by 11.1 ps (``dec_rsp_dup``) and 5.6 ps
(``cfg_wdata[0]`` to ``u_regs.age_limit[0]``). The top's earliest arrivals
(54.4 and 45.1 ps) still cover the 25 and 20 ps credited in func and
mbist. Capture mode keeps the tester's minimum delay of 0 on these inputs,
and ``closure-2.1``'s partition sign-off failed ``slack`` there on the same
path:

.. code-block:: text

   FAIL  slack        80 of 81 items passed
         fail hold/capture/FF: -0.005595 ns (at least 0), cfg_wdata[0] to u_regs.age_limit[0]$_SDFFE_PP0P_/D; 5 of 26862 endpoints miss, by 0.01734 ns in all

Commit ``8141ed3`` lets the partition's routed repair see capture mode as
well, and its release run laid out both levels again. Its partition was
measured on its sign-off's copy. Its worst setup figure in each group and
its reference latencies (278.0 ps at SS, 142.4 ps at FF) are those of
``closure-2.1`` within 0.1 ps, single configuration inputs moved by up to
3.4 ps where the new repair added hold buffers (2,767 in the partition
against 2,748), and these inputs now keep +11.8 ps of hold with a minimum
delay of 0 (``cfg_addr[3]`` to ``u_regs.cfg_rdata[4]``), +31.8 ps at the
budget. The decision inputs still miss by 11.1 ps at 0 (``dec_rsp_dup`` to
``u_decision.response_dup[2]``), which ``closure-2.1``'s capture-mode check
did not report. Its top was measured from the flow's DEF and extraction as
``closure-2.1``'s, since the run's sign-off had not yet copied the top when
this was measured. That top keeps at least 11.9 ps on every budget. Its
least margins are the configuration outputs' hold, where
``u_corridor_p3.top_cfg_rdata[26]`` needs ``cfg_rdata[26]`` held 21.1 ps
past the copy's reference clock against the 33 ps that the partition
promises, and the decision outputs' hold (19.6 ps).

Not measured on release 2.1: the top with the sign-off's extraction, TT,
and the memory test mode, which reads the same functional constraints.
