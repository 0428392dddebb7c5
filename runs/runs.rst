Runs
====

One row for each run that reached a stage worth keeping. Timing is at the SS
corner in func mode with the slow Liberty, 5% derates and the SDC's
uncertainty; at placement the clocks are ideal and the parasitics are the
placer's estimate. Hold is the worst hold slack at FF after the clock tree, overflow the
tracks left over at the end of global routing, and DRC the router's markers
after detailed routing. Area is the standard-cell area from the detailed
placer, and after the clock tree the flow's cell area without fill (SRAMs
and partitions not counted). Figures after the clock tree are the flow's
own, on extracted parasitics; the sign-off's are in the records.

==================  ===========  =========  ==================  ======  ======  =====  ========  ===  =============
Run                 Commit       Level      Stage               WNS ps  TNS ps  Hold   Overflow  DRC  Cell area um2
==================  ===========  =========  ==================  ======  ======  =====  ========  ===  =============
first-synthesis     ``79ff542``  partition  synthesis           --      --      --     --        --   --
placement-ungated   work tree    partition  detailed placement  0       0       --     --        --   14,122
placement-ungated   work tree    top        detailed placement  -19     -33     --     --        --   115,682 [1]_
placement-gated     ``0395835``  partition  detailed placement  0       0       --     --        --   12,980
placement-gated     ``0395835``  top        detailed placement  0       0       --     --        --   106,813 [1]_
corridor-12um       work tree    top        global route        -65     -133    +15    1,249     --   3,385
routed-first-pass   ``d1062f9``  partition  fill, GDS           +43.5   0       +12.7  1         0    7,783
routed-first-pass   ``d1062f9``  top        fill, GDS           +71.0   0       +12.2  67        0    3,410
routed-second-pass  ``f7c166c``  partition  fill, GDS           +17.4   0       +15.4  5         0    7,998
routed-second-pass  ``828e309``  top        fill, GDS           +39.9   0       +14.7  55        0    3,320
closure-clean       ``7398841``  partition  fill, GDS           +60.1   0       +11.9  2         0    7,816
closure-clean       ``7398841``  top        fill, GDS           +27.4   0       +14.5  26        0    3,422
hold-trial-g        work tree    partition  fill, GDS           +64.8   0       +13.2  1         0    7,795
hold-trial-g        work tree    top        fill, GDS           +30.6   0       +15.1  23        0    3,172
closure-1.1         ``732c6fc``  partition  fill, GDS           +64.8   0       +13.2  1         0    7,795
closure-1.1         ``732c6fc``  top        fill, GDS           +30.6   0       +18.1  23        0    3,207
eco-trial-a         work tree    top        ECO, fill, GDS      +30.6   0       +17.5  --        0    3,208
eco-trial-b         work tree    partition  ECO, fill, GDS      +64.8   0       +13.2  --        0    7,795
eco-trial-b         work tree    top        ECO, fill, GDS      +30.6   0       +18.1  --        0    3,208
closure-1.2         ``e743d11``  partition  ECO, fill, GDS      +64.8   0       +13.2  --        0    7,795
closure-1.2         ``e743d11``  top        ECO, fill, GDS      +30.6   0       +18.1  --        0    3,208
baseline-1ghz       ``b32d4e4``  partition  detailed placement  +45.6   0       --     --        --   --
baseline-1ghz       ``b32d4e4``  top        detailed placement  -31.5   -254    --     --        --   --
trial-a0            ``b32d4e4``  partition  fill, GDS           +9.9    0       +10.1  2         0    7,890
trial-a0            ``b32d4e4``  top        fill, GDS           +10.8   0       +18.1  39        0    3,304
trial-a1            ``46aa07c``  partition  fill, GDS           +7.9    0       +13.1  12        0    7,861
trial-a1            ``46aa07c``  top        fill, GDS           +14.9   0       +18.0  61        0    3,274
trial-a2            ``81f6689``  partition  fill, GDS           +2.2    0       +13.1  12        0    7,861
trial-a2            ``81f6689``  top        fill, GDS           +17.9   0       +18.1  77        0    3,340
trial-a3            ``46d66cf``  partition  fill, GDS           +11.2   0       +13.2  12        0    7,943
trial-a3            ``46d66cf``  top        fill, GDS           +29.8   0       +18.1  65        0    3,352
trial-a4            ``b93dd5d``  partition  fill, GDS           +10.7   0       +13.1  2         0    7,865
trial-a4            ``b93dd5d``  top        fill, GDS           +26.8   0       +18.0  82        0    3,361
closure-2.0         ``36863b0``  partition  fill, GDS           +10.7   0       +13.1  2         0    7,865
closure-2.0         ``36863b0``  top        fill, GDS           +39.3   0       +18.0  70        0    3,352
closure-2.0b        ``fce445b``  partition  fill, GDS           +10.7   0       +13.1  2         0    7,865
closure-2.0b        ``fce445b``  top        fill, GDS           +39.3   0       +18.0  70        0    3,352
closure-2.0c        ``fce445b``  partition  fill, GDS           +10.7   0       +13.1  2         0    7,865
closure-2.0c        ``fce445b``  top        fill, GDS           +39.3   0       +18.0  70        0    3,352
spare-s1            work tree    partition  fill, GDS           +8.2    0       +13.4  --        --   8,092
spare-s1            work tree    top        fill, GDS           +1.9    0       +18.1  --        --   3,645
spare-s2            ``20978f1``  partition  fill, GDS           +6.3    0       +13.6  --        --   --
spare-s2            ``20978f1``  top        fill, GDS           +22.9   0       +18.0  --        --   3,613
spare-s3            ``15ff10c``  partition  fill, GDS           +36.4   0       +13.1  --        --   8,021
spare-s3            ``15ff10c``  top        fill, GDS           +1.4    0       +16.2  --        --   3,446
closure-2.1         ``72a8c7c``  partition  fill, GDS           +36.4   0       +13.1  --        0    8,021
closure-2.1         ``72a8c7c``  top        fill, GDS           +21.7   0       +18.1  --        0    3,463
closure-2.1b        ``8141ed3``  partition  fill, GDS           +36.4   0       +13.1  --        0    8,022
closure-2.1b        ``8141ed3``  top        fill, GDS           +4.6    0       +18.1  --        0    3,417
eco-2.1-trial       work tree    top        ECO, fill, GDS      +21.8   0       +18.1  --        0    3,463
faults-2.1c-a       ``531109b``  top        fill, GDS           +25.1   0       +18.1  --        0    3,819
closure-2.1c        ``07fed76``  partition  fill, GDS           +38.4   0       +13.0  1         0    7,991
closure-2.1c        ``07fed76``  top        fill, GDS           +30.5   0       +18.1  54        0    3,477
==================  ===========  =========  ==================  ======  ======  =====  ========  ===  =============

.. [1] The top's figure counts the four partitions' outlines as placed area.

The ECO runs route only the nets that the ECO changed, so they have no
overflow of their own; DRC is the router's markers after that routing.

Records:

- ``first-synthesis.rst``: cell counts at three held-table sizes, and the
  choice of ``HELD_ENTRIES``.
- ``placement-gated.rst``: clock gating in synthesis, and both levels placed
  with scan chains.
- ``mutant-build.rst``: the next-page table's declaration and the mutant
  check.
- ``shift-endpoints.rst``: the placement gate and the SRAM inputs in shift.
- ``routed-first-pass.rst``: clock trees, routing and GDS at both levels, the
  top's corridor, and the BIST result path.
- ``signoff-first-pass.rst``: the first whole sign-off of both levels and the
  project's own checks.
- ``signoff-record.rst``: the partition's SIGNOFF PASS with the SRAMs'
  specified power.
- ``signoff-second-pass.rst``: repair in the test modes, the scan clock
  trees, the shift data checks, the upper grid and the egress start, and the
  second whole sign-off of both levels.
- ``partition-ir-drop.rst``: why the partition's functional drop fell from
  0.406% to 0.151%, and the workload window against its short-window peak.
- ``closure-clean.rst``: both levels signed off by one ``make signoff`` from
  a clean checkout of one commit, the findings fixed before it, and the
  release sign-off (run ``release-1.0``) on its layouts.
- ``hold-buffers.rst``: where release 1.0's hold buffers at the top went and
  why, the endpoint listings of its repairs, and the trials of release 1.1
  (``hold-trial-a``, ``-b``, ``-c`` and ``-g``).
- ``closure-1.1.rst``: release 1.1 signed off by one ``make signoff`` from a
  clean checkout of commit ``732c6fc`` (run ``closure-1.1``), the release
  sign-off on its layouts (run ``release-1.1``), and what release 1.1 gave
  back against release 1.0.
- ``async-inputs.rst``: every input that changes with no fixed relation to
  its clock, at both levels and in every mode, with the scheme of each use.
- ``mbist-phase-test.rst``: the BIST run at eight phases of ``mbist_en``,
  failing on release 1.1's RTL and passing on release 1.2's.
- ``eco-1.2.rst``: release 1.2's functional ECO (the top's BIST start through
  a synchronizer) on release 1.1's layouts, its trials (``eco-trial-a`` and
  ``-b``), the release run ``closure-1.2`` and its release sign-off
  (``release-1.2``), with release 1.1's figures beside.
- ``ir-partition-pins.rst``: the own IR map's partition copies drawing their
  current at their own supply pins, on release 1.2's layout at 850 MHz and
  1 GHz.
- ``baseline-1ghz.rst``: the 1 GHz grade's setup paths by class before any
  change, placed, and on release 1.2's routed layouts.
- ``boundary-split-2.1.rst``: the decision and configuration split derived
  again from release 2.0's measured arrivals, and measured on release 2.1.
- ``closure-2.1.rst``: release 2.1's spare-stage trials (``spare-s1`` to
  ``-s3``), the release runs ``closure-2.1`` and ``closure-2.1b``, the
  checks run by hand on the second one's layouts, and release 2.0's figures
  beside.
- ``faults-2.1c.rst``: six faults found on release 2.1's candidate (bank
  scheduling, the SRAM's setup check, the bump map, the ``mbist_en``
  waivers), their mends and tests, the run ``faults-2.1c-a`` and the release
  run ``closure-2.1c``.
- ``path-classes-2.1.rst``: release 2.1's setup paths by class against
  release 2.0's.
- ``eco-2.1.rst``: the metal-only ECO stage and its trial
  (``eco-2.1-trial``) on ``closure-2.1``'s layouts.
- ``closure-2.0.rst``: the grade's trials (``trial-a0`` to ``-a4`` and a
  stopped release run), the path classes before and after, the release runs
  ``closure-2.0``, ``closure-2.0b`` and ``closure-2.0c`` (release 2.0
  signed off), the top's checks on the first one's layouts
  (``closure-2.0-top``), the release sign-off (``release-2.0``), and release
  1.2's figures beside.
