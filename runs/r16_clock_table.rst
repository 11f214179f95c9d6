R16 clock table
===============

Written by ``make clock-table`` on the routed databases of run R16.

Each arrival is the mean of the early and late time at a sink's clock pin, on the flat
routed design with propagated clocks and the 5% derates of the constraints. The limits are
5.1 ns of core_clk insertion and 0.7 ns of core_clk skew in both functional modes, 0.5 ns
of tdc_clk skew, and no macro clocked after the flops that capture its outputs.

.. table:: core_clk insertion from the source pin to every flop and macro (ns)

   ========  =======  ======  =====  =====  =====  =====  ======
   mode      source   corner  sinks  min    max    skew   result
   ========  =======  ======  =====  =====  =====  =====  ======
   func_osc  clk_osc  slow    12101  2.436  2.806  0.369  pass
   func_osc  clk_osc  fast    12101  1.040  1.245  0.205  pass
   func_nav  clk_nav  slow    12101  2.601  2.971  0.369  pass
   func_nav  clk_nav  fast    12101  1.111  1.316  0.205  pass
   ========  =======  ======  =====  =====  =====  =====  ======

.. table:: core_clk arrival by level (ns)

   =======  ======  ====  ==============  ==============  ==============  ==============
   level    sinks   pins  func_osc slow   func_osc fast   func_nav slow   func_nav fast
   =======  ======  ====  ==============  ==============  ==============  ==============
   top      flops   2807  2.707 to 2.806  1.126 to 1.175  2.872 to 2.971  1.196 to 1.246
   top      macros  2     2.586 to 2.587  1.083 to 1.084  2.751 to 2.752  1.154 to 1.155
   u_quad0  flops   2317  2.656 to 2.706  1.152 to 1.189  2.821 to 2.871  1.223 to 1.260
   u_quad0  macros  6     2.484 to 2.491  1.079 to 1.086  2.649 to 2.657  1.149 to 1.157
   u_quad1  flops   2317  2.609 to 2.658  1.113 to 1.150  2.774 to 2.824  1.184 to 1.221
   u_quad1  macros  6     2.436 to 2.444  1.040 to 1.048  2.601 to 2.609  1.111 to 1.118
   u_quad2  flops   2317  2.747 to 2.797  1.208 to 1.245  2.912 to 2.962  1.279 to 1.316
   u_quad2  macros  6     2.575 to 2.582  1.134 to 1.142  2.740 to 2.747  1.205 to 1.213
   u_quad3  flops   2317  2.747 to 2.797  1.208 to 1.245  2.913 to 2.962  1.279 to 1.316
   u_quad3  macros  6     2.575 to 2.583  1.135 to 1.142  2.740 to 2.748  1.205 to 1.213
   =======  ======  ====  ==============  ==============  ==============  ==============

.. table:: tdc_clk at the capture and FIFO registers of the partitions (ns)

   ========  ======  =========  =====  =====  =====  ======
   mode      corner  registers  min    max    skew   result
   ========  ======  =========  =====  =====  =====  ======
   func_osc  slow    2732       1.813  1.859  0.046  pass
   func_osc  fast    2732       0.780  0.814  0.033  pass
   func_nav  slow    2732       1.813  1.859  0.046  pass
   func_nav  fast    2732       0.780  0.814  0.033  pass
   ========  ======  =========  =====  =====  =====  ======

.. table:: macro clock ahead of its DOUT capture flops (ns)

   ========================================  =============  =============  =============  =============
   macro                                     func_osc slow  func_osc fast  func_nav slow  func_nav fast
   ========================================  =============  =============  =============  =============
   u_quad0/u_code_fetch.u_code_even.u_macro  0.188          0.078          0.188          0.078
   u_quad0/u_code_fetch.u_code_odd.u_macro   0.193          0.082          0.193          0.082
   u_quad0/u_hist.u_hist_high.u_macro        0.185          0.066          0.185          0.066
   u_quad0/u_hist.u_hist_low.u_macro         0.192          0.073          0.192          0.074
   u_quad1/u_code_fetch.u_code_even.u_macro  0.188          0.078          0.188          0.078
   u_quad1/u_code_fetch.u_code_odd.u_macro   0.193          0.082          0.192          0.082
   u_quad1/u_hist.u_hist_high.u_macro        0.185          0.066          0.185          0.066
   u_quad1/u_hist.u_hist_low.u_macro         0.192          0.073          0.192          0.073
   u_quad2/u_code_fetch.u_code_even.u_macro  0.188          0.078          0.188          0.078
   u_quad2/u_code_fetch.u_code_odd.u_macro   0.193          0.082          0.192          0.082
   u_quad2/u_hist.u_hist_high.u_macro        0.185          0.066          0.185          0.066
   u_quad2/u_hist.u_hist_low.u_macro         0.192          0.073          0.192          0.073
   u_quad3/u_code_fetch.u_code_even.u_macro  0.188          0.078          0.188          0.078
   u_quad3/u_code_fetch.u_code_odd.u_macro   0.193          0.082          0.193          0.082
   u_quad3/u_hist.u_hist_high.u_macro        0.185          0.066          0.185          0.066
   u_quad3/u_hist.u_hist_low.u_macro         0.192          0.073          0.192          0.073
   u_search.u_fold_memory.u_macro            0.160          0.065          0.160          0.065
   u_search.u_sum_memory.u_macro             0.159          0.065          0.159          0.065
   ========================================  =============  =============  =============  =============
