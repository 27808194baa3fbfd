r16: density of the layout with the memory test
===============================================

The kit's density rules ran on the GDS of the layout of run r15 (commit 4cb0e78), built in the working
folder at the same commit and thread count, with
``signoff run signoff/sjs_density.toml --only drc --out build/signoff-density``. It took about 7 minutes,
with the main rules and without the extra ones; the main rules passed and only density rules failed, as in
run r11. The layout carries the flow platform's metal fill on Metal1 to TopMetal1, and the block leaves
Activ, GatPoly and TopMetal2 to the chip.

.. code-block:: text

   Activ      Density % = 28.70%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 16.08%  [Min = 15.00%]
   Metal1     Density % = 32.49%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 27.19%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 32.17%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 32.95%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 33.66%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 43.52%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

.. list-table::
   :header-rows: 1

   * - layer
     - global minimum
     - r11 (release 1.0)
     - r16
   * - Activ
     - 35%
     - 26.25%
     - 28.70%
   * - GatPoly
     - 15%
     - 14.16%
     - 16.08%
   * - Metal1
     - 35%
     - 31.77%
     - 32.49%
   * - Metal2
     - 35%
     - 27.05%
     - 27.19%
   * - Metal3
     - 35%
     - 32.00%
     - 32.17%
   * - Metal4
     - 35%
     - 33.67%
     - 32.95%
   * - Metal5
     - 35%
     - 34.23%
     - 33.66%
   * - TopMetal1
     - 25%
     - 43.52%
     - 43.52%

The global minimums fail on Activ, Metal1 to Metal5 and TopMetal2, as in r11; GatPoly now passes its 15%.
In the deck's 800 x 800 um windows from the block's corner, one Metal2 window (``M2Fil.h``, at 800, 643 um) is
under 25%, where r11 had two Metal2 and two Activ windows. These figures are the chip's to count, as the
integration notes say ('Fill').
