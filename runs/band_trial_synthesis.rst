Band trial synthesis
====================

We synthesized ``evb_band`` with ``CANDIDATES = 4`` in four mappings and counted cells
in the netlist read into OpenROAD (logic cells are all cells less buffers and ties).
Slack is the worst ``clk`` setup slack at ss_100C_1v60 on the synthesized netlist
without wires. Inputs are those of commit 5a92549 with ``CANDIDATES = 4``.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - logic
     - flops
     - area (um2)
     - slack (ns)
   * - stock ORFS script with the adder map
     - 31,501
     - 30,568
     - 4,834
     - 313,309
     - +1.42
   * - delay mapping, every module kept
     - 50,774
     - 49,715
     - 4,834
     - 300,217
     - +2.52
   * - delay mapping, modules under 1,000 NAND2 flattened
     - 29,807
     - 28,962
     - 4,786
     - 210,496
     - +2.31
   * - the same with ``CANDIDATES = 3``
     - 27,997
     - 27,205
     - 4,611
     - 199,254
     - not timed

Delay mapping is ``ABC_AREA = 1`` with an empty ``ADDER_MAP_FILE`` and
``SYNTH_ARGS = -noabc``. With every module kept, each compare-exchange stays a module
of its own, and the sorter came out at 158,291 um2 against 69,338 um2 flattened into
it. The flow therefore flattens modules under 1,000 NAND2 equivalents
(``SYNTH_MINIMUM_KEEP_SIZE``). Note that Yosys's own hierarchy summary undercounts
this netlist (31,854 where the netlist holds 50,774), so it is not used.

The largest modules at ``K = 4`` are the sorter (12,833 cells), the input registers
with their trim adders (4,837) and the window check (4,744). The plan expected about
17,000 cells per band. No value of ``K`` from 3 to 6 comes near it, and ``K = 3``
comes nearest (27,997), so the package sets ``CANDIDATES = 3``. The gap to the plan
stays open and is listed in the README.
