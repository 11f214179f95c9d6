R13 clock table
===============

Written by ``make clock-table`` on the routed databases of run R13.

Each arrival is the mean of the early and late time at a sink's clock pin, on the flat
routed design with propagated clocks and the 5% derates of the constraints. The limits are
5.1 ns of core_clk insertion and 0.7 ns of core_clk skew in both functional modes, 0.5 ns
of tdc_clk skew, and no macro clocked after the flops that capture its outputs.

.. table:: core_clk insertion from the source pin to every flop and macro (ns)

   ========  =======  ======  =====  =====  =====  =====  ======
   mode      source   corner  sinks  min    max    skew   result
   ========  =======  ======  =====  =====  =====  =====  ======
   func_osc  clk_osc  slow    12101  2.539  2.877  0.337  pass
   func_osc  clk_osc  fast    12101  1.152  1.348  0.196  pass
   func_nav  clk_nav  slow    12101  2.663  3.000  0.337  pass
   func_nav  clk_nav  fast    12101  1.214  1.410  0.196  pass
   ========  =======  ======  =====  =====  =====  =====  ======

.. table:: core_clk arrival by level (ns)

   =======  ======  ====  ==============  ==============  ==============  ==============
   level    sinks   pins  func_osc slow   func_osc fast   func_nav slow   func_nav fast
   =======  ======  ====  ==============  ==============  ==============  ==============
   top      flops   2807  2.755 to 2.877  1.216 to 1.311  2.879 to 3.000  1.278 to 1.373
   top      macros  2     2.636 to 2.651  1.204 to 1.209  2.760 to 2.775  1.266 to 1.271
   u_quad0  flops   2317  2.712 to 2.771  1.252 to 1.308  2.836 to 2.894  1.314 to 1.370
   u_quad0  macros  6     2.539 to 2.572  1.179 to 1.206  2.663 to 2.695  1.241 to 1.268
   u_quad1  flops   2317  2.735 to 2.793  1.225 to 1.281  2.858 to 2.917  1.287 to 1.343
   u_quad1  macros  6     2.562 to 2.594  1.152 to 1.179  2.685 to 2.718  1.214 to 1.241
   u_quad2  flops   2317  2.781 to 2.839  1.289 to 1.345  2.905 to 2.963  1.351 to 1.407
   u_quad2  macros  6     2.608 to 2.641  1.216 to 1.243  2.732 to 2.764  1.278 to 1.305
   u_quad3  flops   2317  2.784 to 2.842  1.292 to 1.348  2.908 to 2.966  1.354 to 1.410
   u_quad3  macros  6     2.611 to 2.644  1.219 to 1.246  2.735 to 2.767  1.281 to 1.308
   =======  ======  ====  ==============  ==============  ==============  ==============

.. table:: tdc_clk at the capture and FIFO registers of the partitions (ns)

   ========  ======  =========  =====  =====  =====  ======
   mode      corner  registers  min    max    skew   result
   ========  ======  =========  =====  =====  =====  ======
   func_osc  slow    2732       1.897  1.965  0.068  pass
   func_osc  fast    2732       0.880  0.930  0.050  pass
   func_nav  slow    2732       1.897  1.965  0.068  pass
   func_nav  fast    2732       0.880  0.930  0.050  pass
   ========  ======  =========  =====  =====  =====  ======

.. table:: macro clock ahead of its DOUT capture flops (ns)

   ========================================  =============  =============  =============  =============
   macro                                     func_osc slow  func_osc fast  func_nav slow  func_nav fast
   ========================================  =============  =============  =============  =============
   u_quad0/u_code_fetch.u_code_even.u_macro  0.170          0.062          0.169          0.062
   u_quad0/u_code_fetch.u_code_odd.u_macro   0.155          0.057          0.155          0.057
   u_quad0/u_hist.u_hist_high.u_macro        0.184          0.068          0.184          0.068
   u_quad0/u_hist.u_hist_low.u_macro         0.193          0.082          0.192          0.082
   u_quad1/u_code_fetch.u_code_even.u_macro  0.170          0.062          0.169          0.062
   u_quad1/u_code_fetch.u_code_odd.u_macro   0.155          0.057          0.155          0.057
   u_quad1/u_hist.u_hist_high.u_macro        0.184          0.068          0.184          0.068
   u_quad1/u_hist.u_hist_low.u_macro         0.193          0.082          0.192          0.082
   u_quad2/u_code_fetch.u_code_even.u_macro  0.170          0.062          0.169          0.062
   u_quad2/u_code_fetch.u_code_odd.u_macro   0.155          0.057          0.155          0.057
   u_quad2/u_hist.u_hist_high.u_macro        0.184          0.068          0.184          0.068
   u_quad2/u_hist.u_hist_low.u_macro         0.192          0.082          0.192          0.082
   u_quad3/u_code_fetch.u_code_even.u_macro  0.169          0.062          0.170          0.062
   u_quad3/u_code_fetch.u_code_odd.u_macro   0.155          0.057          0.155          0.057
   u_quad3/u_hist.u_hist_high.u_macro        0.184          0.068          0.184          0.068
   u_quad3/u_hist.u_hist_low.u_macro         0.192          0.082          0.193          0.082
   u_search.u_fold_memory.u_macro            0.156          0.073          0.156          0.073
   u_search.u_sum_memory.u_macro             0.139          0.029          0.138          0.029
   ========================================  =============  =============  =============  =============
