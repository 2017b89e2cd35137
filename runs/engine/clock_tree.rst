Engine clock tree and SRAM clocks
=================================

The engine's tree is built by ``clock_tree_synthesis`` from the ``clk`` pin at the centre of the south edge, with BUFx12 (LVT) buffers and clock wires estimated as M5 (``flow/engine/parasitics.tcl``).
Before the build, ``flow/engine/cts_pre.tcl`` takes the ten SRAM clock pins (nine macros, the payload buffer has two) off the clock net, so that the tree builder does not put them on a macro tree of their own.
The 32 clock gates still form the builder's macro tree, which it balances against the register tree.
After the build, ``flow/engine/cts_post.tcl`` hangs the SRAMs on the register tree, reads the constraints again so that the port delays count from the built tree's mean arrival, and runs timing repair with a hold margin of 10 ps at both corners.

First run: pins on the nearest leaf
-----------------------------------

The first version connected each SRAM clock pin to the nearest ungated leaf net.
The registers between the macro columns lie mostly in the south half, so the transition banks and node banks 1 and 3 at the north end found their nearest leaf 32 um to 77 um away.
Each SRAM clock pin is 25 fF, and at the end of that much wire it arrived up to 92 ps after the registers' mean:

.. code-block:: text

   Clock tree: u_walk.g_trans\[1\].u_trans.u_macro/clk on clknet_leaf_97_clk_regs, 74.3 um from its buffer
   Clock tree: u_walk.g_trans\[0\].u_trans.u_macro/clk on clknet_leaf_42_clk_regs, 77.1 um from its buffer
   registers 3349 mean 219.8 min 212.0 max 240.5
     macro u_walk.g_trans[0].u_trans.u_macro/clk 311.5

Hold repair then inserted 1,195 buffers, most of them in front of the SRAM inputs, and the tree's setup skew was 159 ps.
This run was made on the RTL before the shortened stage P, with 18,013 cells synthesized.

Fix: a buffer at each SRAM
--------------------------

Each SRAM now gets its own BUFx12 beside its clock pins.
The buffer's input is tried on the three nearest leaves and on every net above them up to the port, and it stays on the net that gives the SRAM the arrival nearest the registers' mean at the slow corner.
The transition and node banks then take their clock from the second level of the tree.

.. list-table:: SRAM clock arrival at the slow corner after the tree, before repair (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - SRAM
     - Nearest leaf
     - Leaf or its parent
     - Own buffer
   * - ``u_walk.g_trans[0]``
     - 311.5
     - 263.8
     - 216.4
   * - ``u_walk.g_trans[1]``
     - 306.1
     - 267.6
     - 216.8
   * - ``u_walk.g_node[0]``
     - 233.5
     -
     - 205.2
   * - ``u_walk.g_node[1]``
     - 281.4
     - 268.8
     - 214.0
   * - ``u_walk.g_node[2]``
     - 231.4
     - 231.4
     - 203.7
   * - ``u_walk.g_node[3]``
     - 275.8
     - 276.8
     - 214.4
   * - ``u_walk.u_class``
     - 233.5
     - 205.8
     - 231.3
   * - ``u_payload.u_buffer``
     - 243.8
     -
     - 239.7
   * - ``u_match.u_rule``
     - 238.8
     -
     - 234.2
   * - Registers' mean
     - 219.8
     - 219.5
     - 219.5

The middle column comes from a run that was stopped once it had shown the arrivals, on the current RTL.
With the buffers every SRAM lies within 21 ps of the registers' mean, against 92 ps before.
Hold repair inserted 1,039 buffers (1.0% of the area), and setup slack after repair was +1.2 ps with placement parasitics.
The registers themselves spread over 28 ps (212.0 ps to 240.5 ps), so every port register lies well within the 30 ps that sign-off allows on ASAP7.
Most remaining hold buffers stand on the input port registers, whose minimum input delay of 0 ps counts from the mean arrival, and on the SRAM inputs.
The final build, with the big macros stacked 0.48 um apart, gave SRAM arrivals from 206.9 ps to 239.7 ps against a registers' mean of 221.1 ps, and 1,025 hold buffers.
At sign-off the registers' clock skew is 35 ps, the port registers lie within 12.5 ps of the mean, and the worst clock pin slew at the typical corner is 26.8 ps.
