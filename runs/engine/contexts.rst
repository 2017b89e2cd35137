Engine size at first synthesis
==============================

The engine's size is set by ``NUM_CONTEXTS`` in ``pf_pkg``, which the plan allows from 8 to 24 and asks to be set once, after the first synthesis, to bring the engine nearest 22,000 cells.
The engine was synthesized and placed with the flow of ``make engine-place`` at 16 contexts and again at 24, with the same outline method each time.

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - ``NUM_CONTEXTS``
     - Synthesized cells
     - Placed logic cells
     - Flops
     - Plan
   * - 16
     - 13,928
     - 14,544
     - 2,641
     - 22,000
   * - 24
     - 18,125
     - 18,750
     - 3,349
     - 22,000

Both counts exclude taps and macros.
The placed count also holds the port and slew buffers that placement adds.
Even at the largest accepted value the engine stays about 15% below the plan, so ``NUM_CONTEXTS`` stays at 24.
No logic is added to reach the planned size.
Placed at 24 contexts with ideal clocks, the engine has +73 ps of setup slack at the slow corner (worst endpoints in the context word registers) and -7.7 ps of hold before repair, with 8.8% SLVT cells.

Outline
-------

The tap stage reports the areas that set the outline (``flow/scripts/report_outline.tcl``).
At 24 contexts the scan-swapped cells take 2,631.0 um², the taps 49.5 um² and the macros 4,860.4 um².
At 53% utilization the core needs 7,540.9 / 0.53 = 14,228 um².
The height stays at the minimum that the macros allow (a column of three 42 um macros above the 42 um rule-ID list, plus halos), a core of 172.80 um, so the core must be 82.34 um wide.

.. code-block:: text

   Outline: die 82.62 x 174.96 um, core 82.19 x 172.80 um
   Outline: cells 2631.0 um2, taps 49.5 um2, macros 4860.4 um2, core 14202.1 um2
   Outline: utilization 53.1%; 53% needs a core 82.34 um wide at this height, or 173.12 um tall at this width

The die is now 82.62 um by 174.96 um (1,522 sites of core width), in place of the planned 85.05 um.
The macro columns and pins keep their design, and 82.19 - 2 x 16.72 = 48.75 um remain between the columns for the walk logic.

.. list-table:: Outline before and after
   :header-rows: 1
   :widths: 30 20 20 30

   * - Outline
     - Die (um)
     - Utilization
     - Note
   * - Planned, 16 contexts
     - 85.05 x 174.96
     - 47.6%
     - 53% needed a core 76.00 um wide
   * - 24 contexts
     - 85.05 x 174.96
     - 51.5%
     - first RTL at 24 contexts
   * - 24 contexts, final
     - 82.62 x 174.96
     - 53.1%
     - the top's engine size must follow
