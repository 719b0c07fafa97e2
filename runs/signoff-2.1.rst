Whole runs signoff-2.1 (base and change)
========================================

From a clean checkout of commit 03db463 beside the locked limits, with an empty build folder: ``make signoff
THREADS=8`` (45 minutes), which rebuilt release 2.0's layout and signed it off with the new bench, then ``make
eco-signoff THREADS=8`` (36 minutes), which built the change's trial on that layout and judged it with the change's
configuration. The own checks of the change stopped at the four-state check, which compared ``ID`` with release
2.0's value; after that check was corrected (commit 4e9b07b) they ran again on the same build, and every one passed.
The corrected check was seen failing on a copy of the RTL whose ``ID`` differs in an upper byte
(``ID read 41495401``). The result lines are in ``signoff-2.1/base.txt`` and ``signoff-2.1/change.txt``, and both configurations' figures
in ``signoff.csv``.

::

    SIGNOFF PASS dronne_ais: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dronne_ais-eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Base
----

Release 2.0's layout rebuilt from this checkout gives the figures of run release-2.0 to the last digit (the
sign-off's figures table is unchanged), and every own check passes, the clock gating proof among them. The new bench
passes in all 12 runs, on the RTL and on both netlists from four starts each, and catches more mutants: 27 of 30 and
18 of 20, against 26 and 17 in release 2.0. Lines and branches covered are 99.0% and 96.8%.

Change
------

The trial of release 2.1 passes 29 checks, equivalence with the patched synthesis and the register comparison with
the patched RTL among them. The frozen check passes 8 of 8 items with 0 cells added, removed, resized or moved and 70
nets rerouted. The electrical check stays open on the slew miss that ``signoff/pending`` lists, 17 pins over 0.75 ns,
worst 1.11 ns. Own checks on the trial, after the four-state check's correction:

::

    XCHECK PASS 1516 checks of 8 control outputs after reset, none unknown
    RESET RELEASE PASS 150 releases, 100 while stopped, every region out of reset by dsp_clk edge 3 (limit 4)
    SCAN SHIFT PASS 13 chains, 13517 flip-flops, each pattern at scan_out after exactly its chain's length (longest 1201); 60 spare flip-flops outside the chains
    OUTLINE PASS utilization 45.79% at the floorplan with 390 spare cells (target 46 +- 1%), 47.78% in the layout, aspect 4.000 (target 4.00 +- 0.02)
    CLOCK TREE PASS skew/insertion at ss_100C_1v60: dsp_clk 0.368/3.413 ns, smp_clk 0.073/2.791 ns, pclk 0.046/1.693 ns, bus_clk 0.031/2.044 ns
    PIN ACCESS PASS every pin that eco/spares.tcl uses has a free access point
    MASK LIST PASS masks changed: mcon met1 via met2 via2 met3 via3 met4

.. list-table::
   :header-rows: 1

   * - Figure
     - release 2.0 (run release-2.0)
     - base in this run
     - change's trial in this run
   * - setup at ss, func and shift
     - +0.432, +6.526 ns
     - +0.432, +6.526 ns
     - +0.432, +6.526 ns
   * - hold at ff, func and shift
     - +0.128, +0.128 ns
     - +0.128, +0.128 ns
     - +0.121, +0.121 ns
   * - slew limit 0.75 ns
     - met
     - met
     - 17 pins over, worst 1.11 ns
   * - power, static IR drop
     - 118.43 mW, 0.21%
     - 118.43 mW, 0.21%
     - 118.43 mW, 0.21%
   * - pclk skew and insertion, own check
     - 0.046, 1.692 ns
     - 0.046, 1.692 ns
     - 0.046, 1.693 ns
   * - cells placed, cell area
     - 77,357, 922,483 um2
     - 77,357, 922,483 um2
     - 77,357, 922,483 um2 (0 added, removed, resized, moved)
   * - mutants caught
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - DRC, LVS, router violations, antennas
     - 3 of 3, 11 of 11, 0, 0
     - 3 of 3, 11 of 11, 0, 0
     - 3 of 3, 11 of 11, 0, 0

Not run
-------

No release run of the change was made, since its configuration is open, and no hand-off views of it were written.
The change's power figure comes from the sign-off's own workload on the trial; its logic adds 0.001 mW.
