R15 clock table
===============

Written by ``make clock-table`` on the routed databases of run R15.

Each arrival is the mean of the early and late time at a sink's clock pin, on the flat
routed design with propagated clocks and the 5% derates of the constraints. The limits are
5.1 ns of core_clk insertion and 0.7 ns of core_clk skew in both functional modes, 0.5 ns
of tdc_clk skew, and no macro clocked after the flops that capture its outputs.

.. table:: core_clk insertion from the source pin to every flop and macro (ns)

   ========  =======  ======  =====  =====  =====  =====  ======
   mode      source   corner  sinks  min    max    skew   result
   ========  =======  ======  =====  =====  =====  =====  ======
   func_osc  clk_osc  slow    12101  2.368  2.728  0.360  pass
   func_osc  clk_osc  fast    12101  1.051  1.264  0.213  pass
   func_nav  clk_nav  slow    12101  2.608  2.968  0.360  pass
   func_nav  clk_nav  fast    12101  1.159  1.371  0.212  pass
   ========  =======  ======  =====  =====  =====  =====  ======

.. table:: core_clk arrival by level (ns)

   =======  ======  ====  ==============  ==============  ==============  ==============
   level    sinks   pins  func_osc slow   func_osc fast   func_nav slow   func_nav fast
   =======  ======  ====  ==============  ==============  ==============  ==============
   top      flops   2807  2.581 to 2.664  1.165 to 1.226  2.822 to 2.905  1.272 to 1.333
   top      macros  2     2.441 to 2.463  1.119 to 1.124  2.682 to 2.704  1.226 to 1.231
   u_quad0  flops   2317  2.576 to 2.639  1.160 to 1.200  2.816 to 2.879  1.267 to 1.307
   u_quad0  macros  6     2.408 to 2.421  1.089 to 1.095  2.648 to 2.662  1.196 to 1.202
   u_quad1  flops   2317  2.536 to 2.599  1.122 to 1.162  2.776 to 2.839  1.229 to 1.269
   u_quad1  macros  6     2.368 to 2.381  1.051 to 1.057  2.608 to 2.622  1.159 to 1.164
   u_quad2  flops   2317  2.664 to 2.727  1.224 to 1.264  2.905 to 2.968  1.331 to 1.371
   u_quad2  macros  6     2.497 to 2.510  1.153 to 1.159  2.737 to 2.750  1.260 to 1.266
   u_quad3  flops   2317  2.665 to 2.728  1.224 to 1.264  2.905 to 2.968  1.331 to 1.371
   u_quad3  macros  6     2.497 to 2.510  1.153 to 1.159  2.738 to 2.751  1.260 to 1.266
   =======  ======  ====  ==============  ==============  ==============  ==============

.. table:: tdc_clk at the capture and FIFO registers of the partitions (ns)

   ========  ======  =========  =====  =====  =====  ======
   mode      corner  registers  min    max    skew   result
   ========  ======  =========  =====  =====  =====  ======
   func_osc  slow    2732       1.791  1.835  0.043  pass
   func_osc  fast    2732       0.808  0.844  0.036  pass
   func_nav  slow    2732       1.791  1.835  0.043  pass
   func_nav  fast    2732       0.808  0.844  0.036  pass
   ========  ======  =========  =====  =====  =====  ======

.. table:: macro clock ahead of its DOUT capture flops (ns)

   ========================================  =============  =============  =============  =============
   macro                                     func_osc slow  func_osc fast  func_nav slow  func_nav fast
   ========================================  =============  =============  =============  =============
   u_quad0/u_code_fetch.u_code_even.u_macro  0.180          0.080          0.180          0.080
   u_quad0/u_code_fetch.u_code_odd.u_macro   0.184          0.084          0.184          0.084
   u_quad0/u_hist.u_hist_high.u_macro        0.183          0.065          0.183          0.065
   u_quad0/u_hist.u_hist_low.u_macro         0.195          0.070          0.195          0.070
   u_quad1/u_code_fetch.u_code_even.u_macro  0.180          0.080          0.180          0.080
   u_quad1/u_code_fetch.u_code_odd.u_macro   0.184          0.084          0.184          0.084
   u_quad1/u_hist.u_hist_high.u_macro        0.183          0.065          0.183          0.065
   u_quad1/u_hist.u_hist_low.u_macro         0.195          0.070          0.195          0.070
   u_quad2/u_code_fetch.u_code_even.u_macro  0.180          0.080          0.180          0.080
   u_quad2/u_code_fetch.u_code_odd.u_macro   0.184          0.084          0.184          0.084
   u_quad2/u_hist.u_hist_high.u_macro        0.183          0.065          0.183          0.065
   u_quad2/u_hist.u_hist_low.u_macro         0.195          0.070          0.195          0.070
   u_quad3/u_code_fetch.u_code_even.u_macro  0.180          0.080          0.180          0.080
   u_quad3/u_code_fetch.u_code_odd.u_macro   0.184          0.084          0.184          0.084
   u_quad3/u_hist.u_hist_high.u_macro        0.183          0.065          0.183          0.065
   u_quad3/u_hist.u_hist_low.u_macro         0.195          0.070          0.195          0.070
   u_search.u_fold_memory.u_macro            0.162          0.063          0.162          0.063
   u_search.u_sum_memory.u_macro             0.139          0.069          0.139          0.069
   ========================================  =============  =============  =============  =============
