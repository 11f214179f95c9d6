R12 clock table
===============

Written by ``make clock-table`` on the routed databases of run R12.

Each arrival is the mean of the early and late time at a sink's clock pin, on the flat
routed design with propagated clocks and the 5% derates of the constraints. The limits are
5.1 ns of core_clk insertion and 0.7 ns of core_clk skew in both functional modes, 0.5 ns
of tdc_clk skew, and no macro clocked after the flops that capture its outputs.

.. table:: core_clk insertion from the source pin to every flop and macro (ns)

   ========  =======  ======  =====  =====  =====  =====  ======
   mode      source   corner  sinks  min    max    skew   result
   ========  =======  ======  =====  =====  =====  =====  ======
   func_osc  clk_osc  slow    12101  2.410  2.695  0.284  pass
   func_osc  clk_osc  fast    12101  1.110  1.281  0.171  pass
   func_nav  clk_nav  slow    12101  2.592  2.877  0.284  pass
   func_nav  clk_nav  fast    12101  1.189  1.360  0.170  pass
   ========  =======  ======  =====  =====  =====  =====  ======

.. table:: core_clk arrival by level (ns)

   =======  ======  ====  ==============  ==============  ==============  ==============
   level    sinks   pins  func_osc slow   func_osc fast   func_nav slow   func_nav fast
   =======  ======  ====  ==============  ==============  ==============  ==============
   top      flops   2807  2.588 to 2.693  1.164 to 1.278  2.770 to 2.875  1.243 to 1.357
   top      macros  2     2.497 to 2.500  1.136 to 1.137  2.679 to 2.681  1.215 to 1.215
   u_quad0  flops   2317  2.583 to 2.640  1.183 to 1.236  2.764 to 2.821  1.262 to 1.315
   u_quad0  macros  6     2.410 to 2.437  1.110 to 1.130  2.592 to 2.619  1.189 to 1.209
   u_quad1  flops   2317  2.583 to 2.640  1.183 to 1.236  2.764 to 2.821  1.262 to 1.315
   u_quad1  macros  6     2.411 to 2.437  1.111 to 1.130  2.592 to 2.619  1.189 to 1.209
   u_quad2  flops   2317  2.636 to 2.693  1.226 to 1.279  2.817 to 2.874  1.304 to 1.357
   u_quad2  macros  6     2.464 to 2.490  1.153 to 1.173  2.645 to 2.672  1.232 to 1.252
   u_quad3  flops   2317  2.638 to 2.695  1.228 to 1.281  2.819 to 2.877  1.307 to 1.360
   u_quad3  macros  6     2.466 to 2.492  1.155 to 1.175  2.647 to 2.674  1.234 to 1.254
   =======  ======  ====  ==============  ==============  ==============  ==============

.. table:: tdc_clk at the capture and FIFO registers of the partitions (ns)

   ========  ======  =========  =====  =====  =====  ======
   mode      corner  registers  min    max    skew   result
   ========  ======  =========  =====  =====  =====  ======
   func_osc  slow    2732       1.933  2.027  0.094  pass
   func_osc  fast    2732       0.910  0.963  0.053  pass
   func_nav  slow    2732       1.933  2.027  0.094  pass
   func_nav  fast    2732       0.910  0.963  0.053  pass
   ========  ======  =========  =====  =====  =====  ======

.. table:: macro clock ahead of its DOUT capture flops (ns)

   ========================================  =============  =============  =============  =============
   macro                                     func_osc slow  func_osc fast  func_nav slow  func_nav fast
   ========================================  =============  =============  =============  =============
   u_quad0/u_code_fetch.u_code_even.u_macro  0.176          0.067          0.176          0.067
   u_quad0/u_code_fetch.u_code_odd.u_macro   0.159          0.060          0.159          0.060
   u_quad0/u_hist.u_hist_high.u_macro        0.193          0.075          0.193          0.075
   u_quad0/u_hist.u_hist_low.u_macro         0.192          0.081          0.192          0.081
   u_quad1/u_code_fetch.u_code_even.u_macro  0.176          0.067          0.176          0.067
   u_quad1/u_code_fetch.u_code_odd.u_macro   0.159          0.060          0.159          0.060
   u_quad1/u_hist.u_hist_high.u_macro        0.193          0.075          0.193          0.075
   u_quad1/u_hist.u_hist_low.u_macro         0.192          0.081          0.192          0.081
   u_quad2/u_code_fetch.u_code_even.u_macro  0.176          0.067          0.176          0.067
   u_quad2/u_code_fetch.u_code_odd.u_macro   0.159          0.060          0.159          0.060
   u_quad2/u_hist.u_hist_high.u_macro        0.193          0.075          0.193          0.075
   u_quad2/u_hist.u_hist_low.u_macro         0.192          0.081          0.192          0.081
   u_quad3/u_code_fetch.u_code_even.u_macro  0.176          0.067          0.176          0.067
   u_quad3/u_code_fetch.u_code_odd.u_macro   0.159          0.060          0.159          0.060
   u_quad3/u_hist.u_hist_high.u_macro        0.193          0.075          0.193          0.075
   u_quad3/u_hist.u_hist_low.u_macro         0.192          0.081          0.192          0.081
   u_search.u_fold_memory.u_macro            0.126          0.053          0.126          0.053
   u_search.u_sum_memory.u_macro             0.107          0.041          0.107          0.041
   ========================================  =============  =============  =============  =============
