r95: release 1.2's layout timed at 869.6 ps
===========================================

The routed database of run r93 (release 1.2), with sign-off's SS
extraction and Liberty, timed in the functional mode with
``constraints/func_1150mhz.sdc`` by ``scripts/timing_plan.tcl``, which
writes the worst path to every endpoint with less than 100 ps of slack and
sorts it by where it starts and ends. The same script with
``constraints/func.sdc`` gives +6.8 ps, sign-off's figure for r93, so the
two readings agree.

==========================  ==========  ==========
Figure at SS                952 ps      869.6 ps
==========================  ==========  ==========
Worst setup slack           +6.8 ps     -75.6 ps
Failing endpoints           0           616
Total negative slack        0           -21.93 ns
Endpoints below +100 ps     701         2,628
==========================  ==========  ==========

Slack of the endpoints below +100 ps at 869.6 ps::

    -80 to -70    15      0 to 10     60
    -70 to -60    86     10 to 20     33
    -60 to -50    98     20 to 30     37
    -50 to -40    69     30 to 40     33
    -40 to -30    53     40 to 50     42
    -30 to -20   115     50 to 60     99
    -20 to -10   101     60 to 80    721
    -10 to 0      79     80 to 100   985

=====================================  =======  ======  ============================================
Class                                  Failing  Worst   Worst path
=====================================  =======  ======  ============================================
Input to register                      568      -75.6   ``dst_wready`` to ``u_axi_write.dst_wdata[197]``
Register to register, lane 0           36       -74.2   ``u_read_stage.r_valid`` to ``u_r_buffer.data_q[2][297]``
Register to register, scheduler        12       -55.1   ``slot_state[14][0]`` to ``u_completion.cpl_data[1]``
Register to register, lanes 1 and 2    0        +14.6   ``u_write_stage.read_ptr`` to ``entry_data``
Macro output to register               0        +12.7   bank data ``rdata_out`` to ``u_write_out.w_data``
Register to macro input                0        +24.9   ``u_tap.be_stage`` to the byte-valid ``wmask_in``
Register to output                     0        +14.8   ``u_axi_write.dst_wdata`` to ``dst_wdata``
=====================================  =======  ======  ============================================

The input class splits into ``dst_wready`` into the 577 W port registers
(-75.6 ps) and into the last write chain stage in lane 2 through
``chain_ready`` (-65.4 ps), ``rst_core_n`` through the synchronizer's
clear arc and the reset tree into lane 2's read stage (-12.6 ps, 200 ps of
input delay) and ``src_arready`` into the AR registers (-3.3 ps). The plan's
section on the speed grade gives each class its cause and fix. Hold does not
depend on the period and was not read here.
