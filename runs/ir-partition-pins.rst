Partition current at its supply pins in the top's IR check
==========================================================

The top ``kapiti_rde`` holds four copies of the partition ``kapiti_port``
(``u_port0`` to ``u_port3``). Each copy's supply pins are the partition's
27 VDD and 27 VSS strips on M6, 0.288 um wide and 5.4 um apart, and the
top's M7 straps land on them with M6 to M7 vias. The project's own IR check
(``make check-ir``) analyses the partition first and then the top, where each
copy draws the partition's own power figure of the same workload.

Up to release 1.2 that figure was set as the power of the copy's instance
(``set_pdnsim_inst_power``). The router's power-grid analysis turns an
instance's power into a current on one node for each supply pin, at the mean
position of the pin's shapes, and ties that node to the middle of every
shape through a fixed 1 mOhm link. This was read in the analysis' source, and
the voltage files show the nodes at the copies' centres, for ``u_port0`` at
(91.6, 91.4) um on VDD. The whole copy's current therefore entered the top's
grid at the middle of its M6 strips, the strips were tied together there, and
the top's functional worst point was that node (``u_port0`` at
(91.6, 91.0) um, 1.700% on VSS). None of the analysis' commands
(``analyze_power_grid``, ``set_pdnsim_inst_power``,
``set_pdnsim_net_voltage``, ``set_pdnsim_source_settings``,
``write_pg_spice``, ``check_power_grid``, ``insert_decap``) takes a current
at a point or on a shape.

Model
-----

The partition's run now also writes a pin map,
``kapiti_port.<workload>.pins.csv``. Every cell's power, with each SRAM at the
workload's figure, is spread evenly over the cell's outline, sampled on a
grid of 1 um at most. Each sample goes to the nearest M6 strip of each rail,
and to the stretch of that strip above it. A strip is cut into 31 stretches
of 5.38 um, about the strips' pitch, which gives 837 stretches a rail. This
assumes that the partition's own grid carries a cell's current straight up
to the strip above it, which is the first-order path through its M5 straps.

At the top, with ``PARTITION_CURRENT=pins`` (the default), every stretch of
every copy becomes an instance of a block of the stretch's size, with one
supply pin on M6 placed on the copy's strip after the copy's orientation. The
stretch's power is set on that instance. The blocks abut, so that their pins
form the copy's strips again and the top's vias land on them. The copy's own
VDD and VSS pins are disconnected from the nets for the analysis, because
the solver would otherwise tie all of its strips together at the centre
node. ``PARTITION_CURRENT=centre`` keeps the old model.

The script checks three things before the analysis and fails on any of them:

- each rail of the pin map adds up to the partition's power figure within
  0.001 mW,
- every stretch lies on one of the copy's pin shapes as the database places
  them,
- every signal pin of each copy is where the script's own placement of the
  orientation puts it. The pins are not symmetric, so this proves the
  mirrored copies (``u_port2`` and ``u_port3``, FN in the DEF).

From the 850 MHz functional run::

  current kapiti_port func: VDD 42.9049 mW on 837 stretches of 27 M6 pins, 5.38 um long
  current kapiti_rde func: VDD map 42.9049 mW on 837 stretches, partition 42.9048 mW
  current kapiti_rde func: u_port2 placed MY, VDD 42.9049 mW on 837 stretches, VSS 42.9049 mW on 837 stretches, partition 42.9048 mW

The solver's own total is the same in both models (201 mW in the 850 MHz
functional run, 230 mW at 1 GHz, 111 mW in shift). It is lower than the
level's power by the SRAMs' Liberty power, because the solver reports the
power set on an SRAM and adds its Liberty current as well, in both models.

Figures
-------

The runs of this record (run ir-partition-pins) are on release 1.2's layout
(run closure-1.2, commit ``e743d11``), with this change applied to the work
tree on ``d28404e``. The functional activity is that of release 1.2's
workload simulation of the final netlists (``workload.saif`` of run
closure-1.2). The 850 MHz runs use the constraints of ``e743d11`` and 4 mW an
SRAM, and the 1 GHz runs the head's constraints and 4.71 mW an SRAM. Shift
has 0.5 mW an SRAM in both. The top's limit is 1.9% and the partition's
0.5%.

The partition's runs serve both models:

===============  ==========  ============  ============
Partition run    Power       VDD           VSS
===============  ==========  ============  ============
func, 850 MHz    42.90 mW    0.148%        0.200%
func, 1 GHz      48.59 mW    0.174%        0.200%
shift, both      21.98 mW    0.106%        0.317%
===============  ==========  ============  ============

The top's worst drop, functional workload (207.84 mW at 850 MHz, 236.27 mW
at 1 GHz):

=========  ====================  ==============
Clock      Centre model          Pins model
=========  ====================  ==============
850 MHz    1.700% VSS            0.893% VDD
1 GHz      1.925% VSS, **FAIL**  1.045% VDD
=========  ====================  ==============

The top's worst drop in shift (114.95 mW in both):

=========  ====================  ==============
Clock      Centre model          Pins model
=========  ====================  ==============
850 MHz    1.114% VDD            1.120% VDD
1 GHz      1.114% VDD            1.120% VDD
=========  ====================  ==============

Both rails of the top:

=================  ================  ================  ================  ================
Run                VDD, centre       VSS, centre       VDD, pins         VSS, pins
=================  ================  ================  ================  ================
func, 850 MHz      11.56 mV 1.652%   11.90 mV 1.700%   6.25 mV 0.893%    5.25 mV 0.750%
func, 1 GHz        13.09 mV 1.870%   13.48 mV 1.925%   7.31 mV 1.045%    6.16 mV 0.880%
shift, both        7.80 mV 1.114%    6.12 mV 0.874%    7.84 mV 1.120%    6.03 mV 0.861%
=================  ================  ================  ================  ================

The centre model at 850 MHz gives release 1.2's figures again (1.700% and
1.114%). With the current at the pins, the copies' worst nodes in the
functional run at 850 MHz fall from 6.7 to 11.9 mV to 3.9 to 6.3 mV. The new
worst points are at the outer ends of the strips over the SRAM columns, on
the west edge of ``u_port0`` for VDD (10.9, 102.2 um) and on the east edge of
the mirrored ``u_port3`` for VSS (836.0, 80.2 um). The drop of the top's own
cells falls as well (VDD from 6.21 to 4.69 mV). In shift the worst point is
in the top's centre region (408.1, 37.5 um) in both models, and rises by
0.04 mV, since part of the copies' current now enters nearer to it.

The workload was simulated with a 1.176 ns clock, so the 1 GHz runs raise
only the SRAMs' power, and the partition's cells draw 10.90 mW at 850 MHz
and 10.91 mW at 1 GHz. The static analysis is linear, so scaling every
current by 1.176 would scale every drop by the same factor, to about 2.00%
with the centre model and 1.05% with the pins model (leakage, which does not
scale, is neglected in that estimate).

Pictures
--------

The top's functional map at 850 MHz on release 1.2's layout, centre model
and pins model. Note that the two colour scales differ (0 to 12 mV and 0 to
8 mV).

.. image:: ../doc/images/kapiti_rde_ir_func_centre_1.2.png

.. image:: ../doc/images/kapiti_rde_ir_func_pins_1.2.png

Both were drawn by ``scripts/ir_handoff.py map`` and ``scripts/ir_picture.py
--level kapiti_rde --workload func --bin 2 --width 800`` from the runs'
``kapiti_rde.func.VDD.map.csv`` and ``kapiti_rde.func.VSS.map.csv``.

Checks seen to fail
-------------------

``make check-ir-fails``, ``check-ir-bumps-fails`` and the new
``check-ir-pins-fails`` were run on release 1.2's layout with the head's
constraints. ``check-ir-pins-fails`` runs the top in shift once without the
pin map and once with one VDD stretch raised by 1 mW::

  FAIL ir-drop: missing input .../bad/ir-pins/none.csv
  current kapiti_rde shift: VDD map 22.9825 mW on 837 stretches, partition 21.9825 mW
  FAIL ir-drop kapiti_rde shift: the partition's VDD pin map draws 22.9825 mW, its power is 21.9825 mW

Both exit nonzero before the analysis. ``check-ir-bumps-fails`` still fails
on its straps (``VDD straps on M9 under bumps stand 50.0 um apart, not
30``), and ``check-ir-fails`` on the partition's drop with 100 mW an SRAM
(``worst 3.765% of 0.7 V, limit 0.5%``).

Not checked
-----------

The pin map ignores the sideways spread of current in the partition's own
grid, and the partition's drop from its strips to its cells is still only in
the partition's own run. The sum of the two was not formed. The stretch
length was not varied. No activity was simulated at 1 GHz, so the 1 GHz rows
hold the cells at release 1.2's clock. The top's figures were not compared
with another solver. The hand-off's figures text (``scripts/ir_handoff.py``)
and the release notes of release 1.2 still describe the centre model.
