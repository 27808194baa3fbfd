r03: placed timing and the rebuffer chains
==========================================

After the placement change of r02, the placed timing at the slow corner read -1.60 ns with 35 failing
endpoints, all in the engine:

::

  Startpoint: u_engine.twiddle_inverse2$_DFF_PN0_
  Endpoint: u_engine.twiddle_pin[29]$_DFF_PN0_
     3    0.175    1.107    1.013    1.013 ^ u_engine.twiddle_inverse2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     5    0.178    1.131    1.238    2.250 ^ rebuffer1018/X (sg13g2_buf_1)
     2    0.148    0.973    1.216    3.467 v rebuffer1023/Y (sg13g2_inv_1)
     ...
     1    0.100    0.642    0.813    9.476 ^ _30567_/X (sg13g2_a21o_1)
                                    -1.603   slack (VIOLATED)

The twiddle select, which chooses the inverse twiddle for 32 bits, had been left by timing-driven
placement on a chain of eleven buf_1 and inv_1 cells. The RTL path is one register and one a21o gate. The
placement stage now removes the rebuffer buffers, repairs the nets again and runs setup repair with ideal
clocks, so that cloning and sizing come from placed timing (commit 291f0b0).

.. list-table::
   :header-rows: 1

   * - 
     - worst setup slack
     - total negative slack
     - failing endpoints
   * - before
     - -1.60 ns
     - -11.69 ns
     - 35
   * - after
     - +0.50 ns
     - 0
     - 0
