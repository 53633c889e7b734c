Power and area recovery
=======================

Release 1.3 takes back the area and power that closure spent without need
on the final revision and its 1.1 GHz grade, before their base layers go to
tape-out. It changes cells, places and wires, never the RTL, the testbench,
the outlines, the pins or the spare plans. Every figure of a recovered layout is
set against the record run R5, the ``make signoff SIGNOFF_FLAGS=--record``
run from a clean clone of commit 2049de5 that made and signed off the
layouts of release 1.2 (see *Runs*). This part of the record is that
baseline.

Measuring a pair of layouts
---------------------------

Four make targets measure the final revision's and the grade's routed
layouts, each level and the die, and they will measure the recovered layouts
the same way. They only read the builds and the sign-off folder that their
variables name, so you can point them at R5's folders without any stage
running again:

.. code-block:: text

   make recovery-measures RECOVERY_BUILD_leak=R5/leak RECOVERY_BUILD_grade=R5/grade_1100 \
     RECOVERY_NETLISTS=R5/leak RECOVERY_SIGNOFF=R5/signoff RECOVERY_OUT=build/r5 RECOVERY_RUN=R5

========================  =========================================================  ==================
Variable                  Folder                                                     Default
========================  =========================================================  ==================
``RECOVERY_BUILD_leak``   the final revision's routed levels                         ``build/leak``
``RECOVERY_BUILD_grade``  the grade's routed levels                                  ``build/grade_1100``
``RECOVERY_NETLISTS``     the synthesized netlists, which both grades share          ``build/leak``
``RECOVERY_SIGNOFF``      the sign-off runs ``lodos_*_leak`` and ``lodos_*_1100``    ``build/signoff``
``RECOVERY_OUT``          the tables                                                 ``build/recovery``
``RECOVERY_RUN``          the run that the tables' titles name                       ``build``
========================  =========================================================  ==================

============================  ====================================================
Target                        Tables in ``RECOVERY_OUT``
============================  ====================================================
``recovery-census``           ``census_<grade>_<level>.txt``, and ``census.txt``
                              with the four levels side by side
``recovery-power``            ``power_leak.txt``, ``power_grade.txt``
``recovery-hold``             ``hold/<grade>_<level>/global_route_gap.txt`` and
                              ``routed_gap.txt``
``recovery-repair-nets``      ``repair_nets_leak.txt``, ``repair_nets_grade.txt``
``recovery-measures``         all of the above
============================  ====================================================

``power-classes-damaged``, ``hold-correlation-damaged`` and
``repair-nets-damaged`` show each script failing on a bad input: a power
report with an invented instance, the slice's endpoints compared with the
top's, and a top with a repair buffer that drives no net. Each script also
stops on a missing file, a line it can't read or a cell it can't class.

On R5 the four targets took 41 s at 4 threads. No file under R5's folders
changed, which ``find -newer`` confirmed after the run.

Where the cells are
-------------------

The census (``flow/cell_census.py``) sorts every placed cell into one class,
with the spares apart, and holds the total to the layout's own count. Its
totals with spares equal the sign-off's ``placed_cells`` and
``cell_area_um2`` of all four configurations.

.. table:: R5, census by class, make recovery-census

   ======================  ===========  =========  ===========  =========  ===========  =========  ===========  =========
   Class                   final slice       area  final top         area  grade slice       area  grade top         area
                           cells              um2  cells              um2  cells              um2  cells              um2
   ======================  ===========  =========  ===========  =========  ===========  =========  ===========  =========
   synthesized logic            15,584    1,760.3        3,283      274.0       15,597    1,769.3        3,285      266.3
   synthesized registers         4,512    1,645.7        1,977      720.6        4,512    1,645.7        1,977      720.6
   port buffers                    324       28.3          506       44.3          358       31.3          499       43.7
   repair buffers                1,140       89.1        4,976      449.4        1,590      111.2        4,744      426.3
   repair logic                    148       16.1            5        0.4          117       12.5            2        0.2
   clock tree                      219       41.3          170       28.8          252       53.2          169       29.6
   hold buffers                  3,426      277.4        1,705      137.7        1,737      137.6        1,536      126.0
   tie cells                       480       21.0          376       16.4          480       21.0          376       16.4
   placed cells                 25,833    3,879.3       12,998    1,671.6       24,643    3,781.8       12,588    1,629.1
   spares                          560       52.9        1,014      104.3          560       52.9        1,014      104.3
   placed with spares           26,393    3,932.2       14,012    1,775.9       25,203    3,834.7       13,602    1,733.4
   ======================  ===========  =========  ===========  =========  ===========  =========  ===========  =========

In the top, the repair buffers are rebuffers of the setup repair (4,027 at
1.0 GHz, 3,506 in the grade), slew and load repair (828 and 1,113) and
length repair (121 and 125).

.. table:: R5, the die from the census, make recovery-census

   ========================================  ============  ============
   Die, four slices and the top              1.0 GHz       909 ps
   ========================================  ============  ============
   placed cells, spares apart                116,330       111,160
   hold buffers                              15,409        8,484
   hold buffers in the slices                89%           82%
   hold buffer area                          1,247.3 um2   676.4 um2
   placed cell area, spares apart            17,188.8 um2  16,756.3 um2
   ========================================  ============  ============

The targets of release 1.3 against these counts are at most 1,713 hold
buffers in the final slice, 852 in the final top, 868 in the grade slice and
768 in the grade top, and at most 3,732 and 3,558 repair buffers in the two
tops.

Power by class
--------------

The sign-off's power check runs the sustained workload (``test=workload``,
mode ``func``) at corner TT and writes each instance's power to
``power/instances.tsv``. ``flow/power_classes.py`` sums it by class, taking
each instance's class from the census. It holds each level's switching,
internal and leakage sums to the sign-off's figures, and the die to the
top's ``power_mw``, within 0.1 mW. The die is composed as the sign-off
composes it: the top's own cells and its four memories, plus four slices,
each at the total of the slice's own run. Taps and fillers draw no power.

.. table:: R5, power by class, final revision, 1.0 GHz, make recovery-power

   =====  ====================  =========  ========  =======  =======  =====
   Level  Class                 Switching  Internal  Leakage  Total    Share
                                mW         mW        mW       mW       %
   =====  ====================  =========  ========  =======  =======  =====
   slice  memories                  0.073    32.280    0.773   33.127   68.8
   slice  clock network             1.480     0.643    0.001    2.124    4.4
   slice  registers                 1.091     5.472    0.003    6.566   13.6
   slice  combinational logic       2.744     1.897    0.008    4.649    9.7
   slice  hold buffers              0.123     0.362    0.000    0.485    1.0
   slice  repair buffers            1.008     0.187    0.006    1.201    2.5
   slice  spares                    0.000     0.018    0.001    0.018    0.0
   slice  total                     6.519    40.858    0.793   48.170  100.0
   top    memories                  0.050    21.531    0.516   22.097   80.1
   top    clock network             0.739     0.403    0.001    1.143    4.1
   top    registers                 0.186     1.802    0.001    1.988    7.2
   top    combinational logic       0.225     0.246    0.002    0.473    1.7
   top    hold buffers              0.083     0.283    0.000    0.367    1.3
   top    repair buffers            0.875     0.550    0.010    1.434    5.2
   top    spares                    0.000     0.083    0.001    0.084    0.3
   top    total                     2.158    24.899    0.530   27.586  100.0
   die    memories                  0.344   150.652    3.609  154.605   70.2
   die    clock network             6.660     2.975    0.004    9.639    4.4
   die    registers                 4.549    23.690    0.013   28.252   12.8
   die    combinational logic      11.199     7.834    0.035   19.068    8.7
   die    hold buffers              0.575     1.730    0.002    2.307    1.0
   die    repair buffers            4.905     1.297    0.035    6.238    2.8
   die    spares                    0.000     0.153    0.004    0.157    0.1
   die    total                    28.232   188.332    3.702  220.266  100.0
   =====  ====================  =========  ========  =======  =======  =====

.. table:: R5, power by class, grade, 909 ps, make recovery-power

   =====  ====================  =========  ========  =======  =======  =====
   Level  Class                 Switching  Internal  Leakage  Total    Share
                                mW         mW        mW       mW       %
   =====  ====================  =========  ========  =======  =======  =====
   slice  memories                  0.124    35.473    0.773   36.370   68.3
   slice  clock network             1.675     1.029    0.001    2.706    5.1
   slice  registers                 1.235     6.026    0.003    7.263   13.6
   slice  combinational logic       3.116     2.202    0.018    5.335   10.0
   slice  hold buffers              0.066     0.144    0.000    0.211    0.4
   slice  repair buffers            1.101     0.223    0.008    1.332    2.5
   slice  spares                    0.000     0.019    0.001    0.020    0.0
   slice  total                     7.317    45.115    0.805   53.237  100.0
   top    memories                  0.050    23.661    0.516   24.226   80.1
   top    clock network             0.778     0.453    0.001    1.231    4.1
   top    registers                 0.203     1.981    0.001    2.184    7.2
   top    combinational logic       0.230     0.263    0.001    0.494    1.6
   top    hold buffers              0.082     0.305    0.000    0.387    1.3
   top    repair buffers            1.007     0.617    0.008    1.633    5.4
   top    spares                    0.000     0.091    0.001    0.092    0.3
   top    total                     2.350    27.371    0.528   30.248  100.0
   die    memories                  0.545   165.552    3.609  169.707   69.8
   die    clock network             7.479     4.570    0.005   12.054    5.0
   die    registers                 5.141    26.083    0.013   31.237   12.8
   die    combinational logic      12.693     9.069    0.073   21.836    9.0
   die    hold buffers              0.348     0.881    0.001    1.230    0.5
   die    repair buffers            5.411     1.507    0.042    6.960    2.9
   die    spares                    0.000     0.168    0.004    0.172    0.1
   die    total                    31.617   207.832    3.747  243.195  100.0
   =====  ====================  =========  ========  =======  =======  =====

In both grades the 28 memories take 70% of the die's power, on their
typical-only Liberty, so these totals are estimates (the sign-off says so in
its notes, and leaves glitch power out). Hold buffers take 2.3 mW (1.0%) at
1.0 GHz and 1.2 mW (0.5%) in the grade, repair buffers 6.2 mW and 7.0 mW
(2.8% and 2.9%). Of the die's 3.70 mW of leakage at TT (3.75 mW in the
grade), the memories draw 3.61 mW, so the standard cells leak 0.09 mW
(0.14 mW). A move to higher thresholds can therefore save at most about
0.1 mW at the power corner.

Hold correlation
----------------

``make recovery-hold`` reads the hold slack of every endpoint in mode
``func`` at FF three times with ``flow/endpoint_hold.tcl``:

* on ``11_global_route.odb`` with the flow's estimate from the global
  routes, where hold is repaired,
* on ``final.odb`` with the flow's own extraction ``final.spef``, which a
  hold repair after routing would work on,
* on ``final.odb`` with the sign-off's ``parasitics/FF.spef``.

``flow/hold_correlation.py`` then takes the gap at each endpoint, the flow's
slack less the sign-off's, so a positive gap is slack that the sign-off does
not see. Endpoints under 30 ps on the flow's reading are the ones that repair
works on, and a margin is set from them. The top reads its slice's timing
views, as its layout stages do.

Note that the port budgets count from the register whose clock arrives
nearest the mean, and that register is chosen on the parasitics present when
the constraints are read. The sign-off reads its extraction first. So does
the script now on both routed readings, and its reading of the sign-off's
worst hold then agrees with the sign-off within 0.2 ps at every level
(+14.9, +16.0, +7.6 and +6.9 ps against the sign-off's +15.1, +15.9, +7.7
and +6.8 ps). Read the other way round, as the grade's earlier correlation
runs did, the grade slice read +1.6 ps.

.. table:: R5, hold gap at FF in mode func, estimate at global route against sign-off, make recovery-hold

   ===========  =======  ===========  =====  =======  ======  ============================================================
   Level        Kind     Endpoints    Count  Largest  99%     Endpoint of the largest gap
                                             gap ps   ps
   ===========  =======  ===========  =====  =======  ======  ============================================================
   final slice  scan SI  all          4,526    +15.4    +9.5  ``g_mode[1].u_correlator.error_q_sample_i[2][5]$_DFF_P_/SI``
   final slice  scan SI  under 30 ps  2,359    +12.4    +5.7  ``g_mode[5].u_correlator.error_q_sample_q[4][5]$_DFF_P_/SI``
   final slice  D        all          4,512    +20.4   +12.3  ``u_control.step5[3]$_DFF_P_/D``
   final slice  D        under 30 ps    728     +6.9    +3.8  ``u_error_bank.g_staged[2].beat[28]$_DFF_P_/D``
   final slice  memory   all            384    +15.6   +13.2  ``g_mode[5].u_tap_update.u_memory.u_macro/waddr_in[0]``
   final slice  memory   under 30 ps    174     +9.9    +8.1  ``g_mode[3].u_tap_update.u_memory.u_macro/waddr_in[6]``
   final top    scan SI  all          2,043    +18.2    +6.6  ``u_east_merge.capture_data[278]$_SDFF_PP0_/SI``
   final top    scan SI  under 30 ps  1,690     +7.7    +4.9  ``u_streamer.gen_port[3].data_out[33]$_DFF_P_/SI``
   final top    D        all          1,969    +35.2    +7.5  ``u_reset.reset_n$_SDFF_PP0_/D``
   final top    D        under 30 ps    479     +4.8    +4.3  ``u_east_merge.e_data[83]$_SDFF_PP0_/D``
   final top    memory   all            208     +9.6    +8.1  ``u_snapshot_buffer.u_bank0_low.u_macro/wdata_in[13]``
   final top    memory   under 30 ps      4     +2.1    +1.3  ``u_snapshot_buffer.u_bank1_high.u_macro/wdata_in[32]``
   grade slice  scan SI  all          4,526    +16.2    +6.1  ``u_error_bank.active[1][29]$_DFF_P_/SI``
   grade slice  scan SI  under 30 ps  2,886     +8.9    +5.2  ``u_window.window[2][64]$_DFF_P_/SI``
   grade slice  D        all          4,512    +13.6   +10.2  ``g_mode[4].u_tap_update.tap_i7[7]$_DFF_P_/D``
   grade slice  D        under 30 ps  1,459     +4.5    +1.3  ``u_control.leak_shift5[1]$_DFF_P_/D``
   grade slice  memory   all            384    +20.1   +13.8  ``g_mode[0].u_tap_update.u_memory.u_macro/wdata_in[44]``
   grade slice  memory   under 30 ps    209    +11.9   +10.1  ``g_mode[0].u_tap_update.u_memory.u_macro/wdata_in[2]``
   grade top    scan SI  all          2,043    +23.9    +8.8  ``u_config.gen_entry[1].values_stored[16]$_DFF_P_/SI``
   grade top    scan SI  under 30 ps  1,692    +13.9    +6.9  ``spare_channel56_0_SDFHx1/SI``
   grade top    D        all          1,969    +17.5    +8.5  ``u_streamer.gen_port[3].data_out[40]$_DFF_P_/D``
   grade top    D        under 30 ps    486     +4.1    +3.6  ``u_east_merge.e_data[93]$_SDFF_PP0_/D``
   grade top    memory   all            208    +15.2   +12.7  ``u_snapshot_buffer.u_bank0_high.u_macro/waddr_in[5]``
   grade top    memory   under 30 ps      4     +5.8    +4.6  ``u_snapshot_buffer.u_bank1_high.u_macro/wdata_in[28]``
   ===========  =======  ===========  =====  =======  ======  ============================================================

.. table:: R5, hold gap at FF in mode func, the flow's routed extraction against sign-off, make recovery-hold

   ===========  =======  ===========  =====  =======  ======  ============================================================
   Level        Kind     Endpoints    Count  Largest  99%     Endpoint of the largest gap
                                             gap ps   ps
   ===========  =======  ===========  =====  =======  ======  ============================================================
   final slice  scan SI  all          4,526     +5.4    +2.2  ``u_control.count[4]$_SDFFE_PP0P_/SI``
   final slice  scan SI  under 30 ps  2,371     +3.1    +2.2  ``u_error_bank.active[4][48]$_DFF_P_/SI``
   final slice  D        all          4,512     +5.4    +2.9  ``u_control.cycle4[5]$_DFF_P_/D``
   final slice  D        under 30 ps    453     +2.6    +2.4  ``u_error_bank.active[0][40]$_DFF_P_/D``
   final slice  memory   all            384     +3.9    +3.2  ``g_mode[3].u_tap_update.u_memory.u_macro/wdata_in[23]``
   final slice  memory   under 30 ps    225     +3.6    +3.1  ``g_mode[5].u_tap_update.u_memory.u_macro/wen_in``
   final top    scan SI  all          2,043     +4.6    +2.9  ``spare_east35_0_SDFHx1/SI``
   final top    scan SI  under 30 ps  1,683     +4.6    +2.1  ``spare_east35_0_SDFHx1/SI``
   final top    D        all          1,969     +5.1    +3.5  ``u_streamer.gen_port[1].data_out[33]$_DFF_P_/D``
   final top    D        under 30 ps    453     +2.2    +1.5  ``u_sequencer.ctl_freeze[24]$_SDFF_PP0_/D``
   final top    memory   all            208     +4.8    +4.1  ``u_snapshot_buffer.u_bank0_high.u_macro/raddr_in[6]``
   final top    memory   under 30 ps      4     +0.7    +0.0  ``u_snapshot_buffer.u_bank1_high.u_macro/wdata_in[21]``
   grade slice  scan SI  all          4,526     +5.7    +2.5  ``u_control.slot_preset_tap[3]$_DFF_P_/SI``
   grade slice  scan SI  under 30 ps  2,885     +3.4    +2.0  ``g_mode[0].u_correlator.error_i_sample_q[3][7]$_DFF_P_/SI``
   grade slice  D        all          4,512     +9.4    +4.1  ``u_error_bank.active[3][22]$_DFF_P_/D``
   grade slice  D        under 30 ps  1,351     +3.1    +1.8  ``u_control.leak_enable5$_DFF_P_/D``
   grade slice  memory   all            384     +4.5    +3.7  ``g_mode[4].u_tap_update.u_memory.u_macro/wdata_in[26]``
   grade slice  memory   under 30 ps    240     +3.9    +3.2  ``g_mode[4].u_tap_update.u_memory.u_macro/wdata_in[37]``
   grade top    scan SI  all          2,043     +3.9    +2.2  ``u_sequencer.ctl_preset_tap[18]$_SDFF_PP0_/SI``
   grade top    scan SI  under 30 ps  1,679     +2.7    +1.8  ``u_ingress.beat_body[3]$_DFF_P_/SI``
   grade top    D        all          1,969     +5.7    +3.5  ``u_sequencer.delay_data[6][13]$_DFF_P_/D``
   grade top    D        under 30 ps    459     +2.3    +2.2  ``u_ingress.beat_body[68]$_DFF_P_/D``
   grade top    memory   all            208     +3.2    +2.7  ``u_snapshot_buffer.u_bank1_low.u_macro/wdata_in[1]``
   grade top    memory   under 30 ps     11     +1.5    +1.4  ``u_snapshot_buffer.u_bank0_high.u_macro/wdata_in[13]``
   ===========  =======  ===========  =====  =======  ======  ============================================================

Over the endpoints that repair works on, the sign-off read up to 12.4 ps
worse than the estimate at global route in the final slice, 7.7 ps in the
final top, 11.9 ps in the grade slice and 13.9 ps in the grade top. The
largest gaps are at scan SI pins and memory pins. Against the flow's routed
extraction the gap is at most 3.6, 4.6, 3.9 and 2.7 ps over those endpoints,
and 9.4 ps over all endpoints of all four levels.

The tables of ``make recovery-hold`` also list the top's slice pins, the
ports and the clock gates' enables. None of the slice pins and only 16 ports
(in the final slice) are under 30 ps at global route. Their gaps at global
route are the largest (up to 30.2 ps at the grade slice's ``tap_data[15]``,
and 25.9 ps at the final top's ``u_slice0/smp_data[21]``), because the flow's
stages read the constraints before any parasitics and so count the port
budgets from another register. In a trial run of the same script with the
constraints read again after the estimate, the grade slice's largest port
gap fell to 15.3 ps.

The top's repair buffers by net class
-------------------------------------

``flow/repair_nets.py`` follows the nets of each repair or port buffer
through buffers and inverters to the registers, slice pins and ports at
their ends, and classes the group by the slice pin or port it reaches:
``w_*`` ports (west link), ``smp_*``, ``err_*`` and ``ctl_*`` slice pins and
``rst_n`` (streamer to slices, errors, control), ``tap_*`` slice pins (tap
crossings), ``e_*`` ports (east merge) and ``scan_*`` ports and pins (scan).
The wire is the routed length of every net in the group, from
``final.def``, and the span is the half perimeter of the box round the
group's wires and ports.

.. table:: R5, repair buffers of the top by net class, final revision, 1.0 GHz, make recovery-repair-nets

   ==================  =======  ========  ========  =======  =======  =======  =======  =======  =======  =======  ========================
   Nets                Buffers  Area um2  Wire um   M2       M3       M4       M5       M6       M7       Span um  Longest
   ==================  =======  ========  ========  =======  =======  =======  =======  =======  =======  =======  ========================
   scan                    510      51.4    11,926      799    2,775    1,559    2,762      709    3,322    459.1  ``scan_en``
   west link               147      13.3     4,172      354      743      104    2,526        4      441    159.6  ``w_data[123]``
   east merge              773      62.4     2,735    1,259    1,018      298       68       92        0    230.3  ``e_kind[1]``
   streamer to slices      533      44.7    13,998    1,042    4,237    1,507    3,885      638    2,690    221.7  ``smp_data[57]``
   errors                  747      71.8    17,823      747    4,854    1,461    6,209    1,090    3,462    238.2  ``err_data[31]``
   control               1,118     105.7    31,688    1,366    9,362    2,790   10,054    1,882    6,234    444.4  ``rst_n``
   tap crossings            53       4.8     2,886       23      598       57    2,093        8      107    142.2  ``tap_index[0]``
   other                 1,601     139.5    40,285    3,274   10,995    4,790   13,404    3,355    4,465    280.3  ``load_slew4428``
   all                   5,482     493.6   125,513    8,865   34,581   12,566   41,002    7,777   20,722
   ==================  =======  ========  ========  =======  =======  =======  =======  =======  =======  =======  ========================

.. table:: R5, repair buffers of the top by net class, grade, 909 ps, make recovery-repair-nets

   ==================  =======  ========  ========  =======  =======  =======  =======  =======  =======  =======  ========================
   Nets                Buffers  Area um2  Wire um   M2       M3       M4       M5       M6       M7       Span um  Longest
   ==================  =======  ========  ========  =======  =======  =======  =======  =======  =======  =======  ========================
   scan                    436      43.5    10,391      702    2,356    1,378    2,695      443    2,817    459.6  ``scan_en``
   west link               152      13.9     5,347      264    1,054       86    3,021       28      894    202.8  ``w_data[127]``
   east merge              776      62.5     2,553    1,115      884      315      176        1       62    238.9  ``e_index[1]``
   streamer to slices      558      47.6    13,908      985    4,740    1,486    3,695      443    2,560    140.8  ``smp_data[24]``
   errors                  614      57.4    17,685      721    5,172    1,325    6,135      777    3,555    237.1  ``err_data[3]``
   control               1,115     104.9    30,850    1,422    9,025    2,552    9,387    1,706    6,757    441.1  ``rst_n``
   tap crossings            54       4.8     2,889       25      572       59    2,064        7      162    143.0  ``tap_kind[1]``
   other                 1,538     135.4    41,394    3,154   10,749    4,722   14,275    3,958    4,535    230.0  ``load_slew4530``
   all                   5,243     470.0   125,017    8,387   34,552   11,923   41,448    7,363   21,344
   ==================  =======  ========  ========  =======  =======  =======  =======  =======  =======  =======  ========================

The largest class is none of the crossings. 1,601 buffers (1,538 in the
grade) sit on nets that reach no slice pin or port, between registers and
logic of the west strip. Most of their registers belong to the
configuration decoder, the sequencer, the snapshot buffer and the streamer,
as the note under each table of ``make recovery-repair-nets`` counts them,
and the longest such group is named by one of its buffers. The control
class holds the reset, whose net spans the die (444 um), and the scan class
the scan enable (459 um). The streamer, error and control nets take 2,398
buffers and 63,509 um of wire at 1.0 GHz. The router already lays 23% of
the buffered wire on M6 and M7 (7,777 um and 20,722 um at 1.0 GHz), though
only the grade's scan outputs are held to those layers. Four groups reach
both an ``e_*`` and a ``scan_*`` port and are counted under scan.

What the baseline left out
--------------------------

* The hold correlation covers mode ``func`` only. The grade top's worst hold
  at sign-off is in mode ``shift`` (+0.3 ps on ``scan_in[3]`` to
  ``u_slice0/scan_in[3]``), which these tables do not reach.
* The estimate at global route is read from the saved stage, after the
  stage's repair, legalization and second global route, not at the moment
  of repair.
* The gap of the ports under the flow's own order of reading was measured,
  and the trial with the constraints read again was run once on the grade
  slice only.
* The memory power rests on a typical-only Liberty, and glitch power is left
  out.
* The grade's earlier correlation runs G1 to G5 (*Closing the 1.1 GHz
  grade*) read the sign-off's extraction after the constraints. Their
  figures were not made again.

Measures
--------

Each measure is set in the final revision's and the grade's own files
only, and the base revision's routed DEF and GDS stayed release 1.0's
through every trial (``make check-release-base``). The trials below were
layouts of the final revision (V and P runs, 1.0 GHz and 909 ps) built from
the commit named in the run table, and the figures are the census's and the
flow's final report, unless a sign-off run is named.

Hold repaired where the sign-off sees it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 repaired hold at the clock tree and at global route, to 20 ps at
1.0 GHz and 13 ps in the grade, in mode ``func`` only. Every repair now
loads both modes' constraints as scenes of one session, so that the shift
paths that mode ``func`` leaves out are repaired with the rest, and reads
the constraints again once parasitics are in place. The clock tree stage
adds no hold delay. Global route repairs to the level's measured gap, and
the post-route stage (``flow/14_eco.tcl``) repairs every endpoint under
5 ps on the flow's own extraction, in both modes, and the register file's
pins under 15 ps.

The short-path procedure that the grade used at global route puts one
buffer in front of each endpoint. Behind a slice input that feeds many
registers this gave each register its own string, and the router's own
hold repair, which shares a buffer among them, took the trial slice from
1,367 hold buffers to 855 (V8). The slices repair at global route with the
router's repair, and the tops keep the short-path procedure.

The gaps were measured again on the trial builds with ``make
recovery-hold``. Over the endpoints within 30 ps at global route:

===========  ==========  ===============  ========  ==========================================
Level        R5          trial            margin    largest on the trial
===========  ==========  ===============  ========  ==========================================
final slice  12.4 ps     10.7 ps (P4)     12.5 ps   ``tap_q8[16]`` SI
final top    7.7 ps      15.2 ps (P5)     15.5 ps   ``spare_channel63_0_SDFHx1`` SI
grade slice  11.9 ps     10.3 ps (P5)     12 ps     ``u_window.g_preload[3].beat[24]`` D
grade top    13.9 ps     19.4 ps (P4)     19.5 ps   ``u_ingress.beat_body[1]`` D
===========  ==========  ===============  ========  ==========================================

The routed extraction stayed within 3.0 ps of the sign-off's over the same
endpoints (P4, final slice), under the 5 ps target.

Scan order
~~~~~~~~~~

The stitch before the tree linked flops on different leaves in 2,758 of
4,522 scan links of the slice and 734 of 2,039 in the top. Ordered by leaf
after the tree, 171 and 133 links cross leaves, and the scan inputs under
20 ps at the fast corner after the tree fell from 1,563 to 207 in the slice
and from 574 to 78 in the top (``10_scan_order.log``). On R5's hold scheme
this took the slice's hold buffers from 3,426 to 1,970, 1,468 of them off
the scan links. Chain lengths are unchanged (slice 1,131 and 1,132, top 510
and 511).

Memory clocks
~~~~~~~~~~~~~

On R5's final slice, the memories' inputs had 15 to 20 ps of hold slack at
FF and their outputs 157 to 187 ps, with 487 ps or more of setup slack both
ways (``flow/memory_slack.tcl``), so every memory input path needed hold
delay against the 50 ps hold time. Each memory is now clocked ahead of the
registers by half the difference of its hold slacks, at most 60 ps:

.. code-block:: text

   clock: g_mode\[2\].u_tap_update.u_memory.u_macro hold in -7.1 out 208.9, setup in 626.3 out 522.0 ps;
     aimed 60.0 ps ahead of the registers' mean, fed by clknet_0_clk 31.0 um away, +7.2 ps from that aim

The hold buffers on memory inputs of the trial slice fell from 695 to 63
(V6), and the slice with every other measure has 1,190 hold buffers without
it and 855 with it (V10 against P4's slice).

With the memories ahead, the middle of the slice view's clock tree paths
lay 30 to 40 ps before the slice's registers, and the top balanced its
registers on it. The trial grade top V9 then missed setup by 2.2 ps on the
slice's scan outputs, and its arrivals at the slice pins moved by up to
58 ps between two builds. The slice's views now come with its registers'
mean and latest arrival, and the top balances on the mean (V11: +24.4 ps).

Slice input budgets
~~~~~~~~~~~~~~~~~~~

With 0 ps minimum input delays the slices padded every input path. On V7,
2,300 of the final slice's 2,503 hold buffers started at its input pins,
1,548 of them on ``smp_data``. The minimums are now the earliest arrival of
the top at each pin less 10 ps, measured on the trial tops P5 (1.0 GHz and
909 ps), which carried every other measure. ``scan_in[0]`` to ``[3]`` of
``u_slice0`` arrive 2 to 6 ps ahead of that slice's registers, so their
minimums lie below 0 ps. In release 1.2 these pins were assumed at 0 ps,
which is where the grade's thin shift-mode hold on ``scan_in[3]`` came from:
the top drove them ahead of the slice's assumption, and no repair timed
them in mode ``shift``.

Top placement and repair
~~~~~~~~~~~~~~~~~~~~~~~~

Timing-driven placement had added 3,069 buffers on nets of a rough
placement, which stayed. With placement leaving the netlist alone, the
trial top V3 had 3,797 repair buffers against 5,051. The record *The top's
repair buffers* (``runs/top_repair.rst``) traces the rest: the router's
noise repair had put 1,460 buffers at global route into nets to the slices
and memories whose worst slew was 99 ps against 320 ps, and cut 478 long
wires at placement. Repair now works to the limits of slew, capacitance and
fanout alone, and in the final revision the crossings of 40 um or more run
on M5 to M7 from drivers sized for half their slew limit, with part of
M5 to M7 kept back beside the slices' west edges.

Thresholds
~~~~~~~~~~

Not taken. Of the die's 3.70 mW of leakage at TT, the memories draw 3.61
mW, so moving standard cells to a higher threshold could save at most about
0.1 mW (R5, ``make recovery-power``).

Trials
------

Hold buffers and repair buffers are the census's, setup and hold the flow's
final report at SS and FF on its own extraction, in ps. A dash marks a
level that the trial did not build again or whose census was not taken.

=====  =======  ================================================  ========  ========  ========  ========  ================
Trial  Commit   Change                                            slice     top       top       top       grade slice, top
                                                                  hold      hold      repair    setup     hold, top repair
=====  =======  ================================================  ========  ========  ========  ========  ================
R5     2049de5  release 1.2                                       3,426     1,705     4,976     +47.6     1,737, 1,536,
                                                                                                          4,744
V1     59d9d5f  both modes, short-path repair at global route     3,755     611       5,051     +46.9     -
                to 12 ps, none at the tree, 3 ps routed target
V2     59d9d5f  V1 with the router's repair at global route       2,328     -         -         -         -
V3     e50925d  placement adds no buffers                         -         831       3,797     +58.1     -
V4     e50925d  V3 with every crossing on M5 to M7                -         1,069     3,838     +56.3     -
V5     5936142  margins from R5's gaps, constraints read again    3,653     561       3,586     +57.0     2,951, 717,
                                                                                                          3,829
V6     5936142  V5 with the memories clocked ahead                3,119     -         -         -         -
V7     72812ee  V6 with the scan order                            2,503     -         -         -         2,226, 467,
                                                                                                          3,546
V8     f5a8e32  V7 with input minimums, short-path and router's   1,367     -         -         -         -
                repair at global route                            855
V9     b06b05c  V8 with the router's repair                       855       435       3,838     +54.4     831, 451,
                                                                                                          3,455
V10    b06b05c  V9 without the memories ahead                     1,190     -         -         -         -
V11    04fa5bf  slices balanced on their registers' mean          855       415       3,871     +66.0     -, 472, 3,611
P4     5586437  noise repair off, crossings on M5 to M7           855       435       540       +70.9     831, 835, 655
P5     6c80513  error register midway, clock gates of port        855       408       544       +87.4     831, 835, 655
                registers
P6     2fe0567  input minimums per pin from P5, top margins       978       550       560       +73.2     -
                15.5 and 19.5 ps
P7     33ba0fa  input minimums per bus from P5 and P6             971       560       632       +71.1     569, 860, 848
P8     33ba0fa  minimums per bus from P5 to P7, not kept, margin  1,256     610       549       +23.9     846, 976, 738
                at least 20 ps
P9     d811170  input minimums from P5 to P8, margins 20 ps       1,281     766       508       +40.2     841, 906, 687
                (final top) and 13 ps (grade slice)
=====  =======  ================================================  ========  ========  ========  ========  ================

V9 is the trial where the grade top missed setup by 2.2 ps and its arrivals
at the slice pins moved by up to 58 ps (V11 traces it). P8's slice has more
hold buffers than P7's because its sample buses' minimums fell below 0 ps
once a fourth top's spread was counted.

The slices' input minimums do not settle from one top to the next. A single
pin's earliest arrival moved by up to 100 ps between two builds of the top,
and even a bus's earliest by up to 106 ps on ``rst_n``, which is a single
net. The flat timing check failed on P6 (14 pins, least -38.5 ps) and P7 (5
pins in the final revision, 4 in the grade, least -14.3 ps) against
minimums taken from fewer tops, while the flat hold itself held (+0.8 ps at
worst). The minimums are therefore per bus, over every trial top measured,
with a margin of at least 20 ps.

Recovered layouts (run R7)
--------------------------

R7 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
b834f0f, 56 min 56 s, in which all eight configurations passed and the
project's checks passed on all five builds (see *Runs*). Its layouts of the final revision and the grade are byte for byte
those of trial P9, and the tables come from ``make recovery-measures`` on its
builds and sign-off folder. R6, the record run before it, had the same
layouts but for the grade's readback top, which failed the slew limit
(below).

.. table:: Targets against R5, census with spares apart (make recovery-census)

   ===========  ==========  ==========  ==========  ================  ================  ==========================
   Level        Hold, R5    Hold, R7    Target      Repair, R5        Repair, R7        Cell area um2, R5 and R7
   ===========  ==========  ==========  ==========  ================  ================  ==========================
   final slice  3,426       1,281       1,713       1,140             1,156             3,879.3, 3,712.3
   final top    1,705       766         852         4,976             508               1,671.6, 1,192.3
   grade slice  1,737       841         868         1,590             1,468             3,781.8, 3,717.4
   grade top    1,536       906         768         4,744             687               1,629.1, 1,210.1
   ===========  ==========  ==========  ==========  ================  ================  ==========================

Every target is met but the grade top's hold buffers (906 against 768),
which the open items below give. The die has 102,599 placed cells at
1.0 GHz with the spares apart (R5: 116,330) and 102,790 in the grade (R5:
111,160), and 5,890 hold buffers at 1.0 GHz (R5: 15,409), 87% of them in the
slices, and 4,270 in the grade (R5: 8,484).

.. table:: Die power on the sustained workload at TT, mW (make recovery-power)

   ======================  ==========  ==========  ==========  ==========
   Class                   1.0 GHz R5  1.0 GHz R7  909 ps R5   909 ps R7
   ======================  ==========  ==========  ==========  ==========
   memories                154.605     154.617     169.707     169.724
   clock network           9.639       9.587       12.054      11.975
   registers               28.252      28.101      31.237      31.050
   combinational logic     19.068      19.279      21.836      22.231
   hold buffers            2.307       0.511       1.230       0.583
   repair buffers          6.238       5.559       6.960       6.087
   spares                  0.157       0.157       0.172       0.172
   total                   220.266     217.811     243.195     241.822
   leakage in the total    3.702       3.696       3.747       3.741
   ======================  ==========  ==========  ==========  ==========

The die's power falls by 2.5 mW at 1.0 GHz and 1.4 mW in the grade. The
hold buffers give 1.8 and 0.6 mW of it, the repair buffers 0.7 and 0.9 mW,
and the combinational logic takes back 0.2 and 0.4 mW, mostly the drivers
sized for the crossings. The memories, whose typical-only model draws 70% of
the die, do not change.

Each measure's share of the cells is the step it made in the trials above,
in the order it was added, since the measures act on the same paths: the
memory clocks took 534 hold buffers off the slice (V5 to V6), the scan order
616 (V6 to V7), the input budgets with the router's own hold repair 1,648
(V7 to V9), placement without buffers 1,254 repair buffers off the top (V1 to
V3), and repair at the limits alone with the crossings on M5 to M7 about
3,300 more (V11 to P5). The margins raised to the measured gaps and the
input minimums taken per bus over four tops put back 358 hold buffers in the
final top, 71 in the grade top and 426 in the final slice (P5 to P9).

.. table:: Sign-off slack and drop, ps and % (R5 and R7)

   ======================  ===============  ===============  ===============  ===============  ============
   Configuration           Setup func SS    Hold func FF     Hold shift FF    IR drop          SLVT share
   ======================  ===============  ===============  ===============  ===============  ============
   final slice             +46.9, +42.1     +15.1, +11.8     +15.1, +11.8     0.43%, 0.43%     5.9%, 6.3%
   final top               +56.9, +41.0     +15.9, +5.6      +15.9, +5.6      2.03%, 2.03%     in all 5.9%,
                                                                                                6.4%
   readback 1.0 GHz top    +55.6, +41.3     +17.0, +5.6      +17.0, +5.6      2.03%, 2.03%     as the final
   grade slice             +40.5, +16.3     +7.7, +6.1       +7.7, +6.1       0.53%, 0.53%     13.0% (R7)
   grade top               +44.0, +84.7     +6.8, +11.7      +0.3, +11.7      2.24%, 2.24%     in all 11.6%,
                                                                                                12.4%
   readback 1.1 GHz top    +44.3, +83.7     +6.8, +12.6      +0.2, +12.6      2.24%, 2.24%     as the grade
   ======================  ===============  ===============  ===============  ===============  ============

No limit changed and every timed path in both modes was repaired to the
same target, so the grade's worst hold in mode ``shift`` (+11.7 ps) is no
thinner than in mode ``func``, against +0.3 ps in R5. The hold slack that
the sign-off reads is thinner than R5's at 1.0 GHz (+5.6 ps in the final
top) because repair no longer pads every path by 20 ps. The grade slice's
setup fell from +40.5 to +16.3 ps, on its correlators' gradient cones at
909 ps, with the hold buffers that R5 had on them gone. SLVT rose from 11.6%
to 12.4% in the grade, by the repair's own sizing (no threshold pass runs).
The flat timing of all five builds passed (``make checks``), and no slice
pin's earliest arrival fell below its minimum, by at least 15.1 ps (final)
and 17.0 ps (grade).

The memory pins keep their extra margin. Their least hold slack at FF on the
sign-off's parasitics is 14.9 ps in the final slice, 18.1 ps in the grade
slice and 42.2 and 44.1 ps in the tops (``make recovery-memory``), against
15 ps asked on the routed extraction.

Hold gaps on R7
~~~~~~~~~~~~~~~

.. table:: Largest gap over the endpoints within 30 ps, estimate at global route and routed extraction against the sign-off (make recovery-hold)

   ===========  ==========  ==========  ============  ======================================================
   Level        Margin      Global      Routed        Largest at global route
                            route gap   gap
   ===========  ==========  ==========  ============  ======================================================
   final slice  12.5 ps     8.3 ps      3.3 ps        ``g_mode[3].u_tap_update.u_memory.u_macro/wdata_in[2]``
   final top    20 ps       14.0 ps     4.3 ps        ``u_ingress.beat_header[11]`` D
   grade slice  13 ps       9.3 ps      3.0 ps        ``g_mode[3].u_tap_update.u_memory.u_macro/wdata_in[33]``
   grade top    19.5 ps     10.5 ps     6.7 ps        ``u_east_merge.e_data[178]`` SI
   ===========  ==========  ==========  ============  ======================================================

Every gap at global route is within its margin. The routed gap of the grade
top, 6.7 ps at ``u_east_merge.capture_data[315]`` SI, is above the 5 ps
target at that one endpoint; the sign-off reads +11.7 ps there at worst.

The top's repair buffers by net class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.0 GHz the top's repair and port buffers fell from 5,482 to 1,052, and
the buffered wire from 125,513 um to 56,583 um, 44% of it on M6 and M7. The
streamer, error and control crossings hold 246 buffers (R5: 2,398). The
largest class is now the east merge (393), whose nets to the ``e_*`` ports
run the east strip's length.

Readback tops
~~~~~~~~~~~~~

``make readback-layout`` remade both readback tops on the recovered layouts
with the same stage and spare plans, and both passed the sign-off with
``[frozen]`` ``base_layers`` against them in R7. In R6 the grade's readback
top failed the slew limit: 0.397 ns against 0.32 ns at ``_06826_/A`` and
the spare ``spare_west21_12_INVx3``, on the net of ``u_config.freeze[4]``,
whose register drives 45 um of wire in the recovered top before a spare
69.5 um away joined it. The stage's reach model counted only the new wire.
It now counts the driver's whole net against the register's 80 um reach,
and a long input gets up to three buffers in a row. The patch is still 100
cells; the 1.0 GHz top takes 6 buffers beside long nets' drivers and the
grade's 14, and 6 more on the 45-load select in each. The top's spare gates,
used and free (``build/readback*/lodos_tu/spares_used.rpt``; the 66 spare
flops stay free):

========  ================  ================
Function  1.0 GHz top       1.1 GHz top
          used, free        used, free
========  ================  ================
AO21      45, 189           45, 189
INV       44, 160           44, 160
BUF       12, 144           20, 136
NAND2     7, 59             7, 59
NOR2      4, 62             4, 62
OA21      0, 66             0, 66
XOR2      0, 66             0, 66
========  ================  ================

What failed or went unchecked
-----------------------------

* The grade top keeps 906 hold buffers, above the target of 768. Most stand
  on ``w_data`` into the ingress registers, whose gated branch of the tree
  the routed layout clocks about 44 ps after the registers' mean while the
  tree stage's estimate put it at +12.9 ps. Three attempts: margins from the
  measured gaps (V5, P4 to P9), feeding the ingress clock gate from another
  point of the tree by that estimate (P5, which found no better point), and
  the crossings on M5 to M7 in the grade (N9 in *The top's repair buffers*,
  113 more buffers on ``w_data``).
* The slices' input minimums do not settle between builds of the top (see
  Trials). They rest on four trial tops and a margin of at least 20 ps, and
  the rebuilt tops of R7 passed the check with at least 15.1 ps to spare,
  but a later rebuild of the top can move a single net (``rst_n``) by up to
  106 ps.
* The hold gaps were measured on each trial build, and the margins were
  raised twice to the largest gap seen. A gap is a single endpoint's, and
  it moved by up to 6 ps between builds; the routed repair covers the rest.
* Power and IR rest on the register file's typical-only Liberty.
* No release run (``--release``) of release 1.3 was made in this session.
