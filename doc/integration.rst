==============================
Snowstorm-CHE integration notes
==============================

Snowstorm-CHE is delivered as one flat ASAP7 hard macro, ``snowstorm_che``, with one clock, one synchronous
reset, eight internal ``fakeram_256x64`` SRAM macros and no hardened partition inside. The SoC places four
copies, one per 100 MHz carrier, between the front-end estimator on the south side and the equalizer on the north
side. The ports, packet formats and ordering rules are in the Snowstorm-CHE interface specification. This page
covers what the integration team needs beyond them.

Views
=====

``make views`` builds every hand-off view from the repository and the installed tools, from the database after the
ECOs (``build/flow/results/asap7/snowstorm_che/eco``), and writes them to ``build/views``.

==============================  ==================================================================================
View                            Source
==============================  ==================================================================================
``snowstorm_che.gds``           the final GDS, as the flow streams it from the final database
``snowstorm_che.lef``           ``write_abstract_lef -bloat_occupied_layers`` on the final database
``snowstorm_che.v``             the final netlist, without physical-only cells
``snowstorm_che.spef``          parasitics extracted by OpenRCX from the final database, as the flow's final report
                                writes them
``snowstorm_che_ss.lib``        timing model at the slow corner, written in a session with only the SS libraries
                                loaded
``snowstorm_che_ff.lib``        timing model at the fast corner, written in a session with only the FF libraries
                                loaded
``snowstorm_che.func.sdc``      the functional mode's constraints
``snowstorm_che.shift.sdc``     the scan shift mode's constraints
==============================  ==================================================================================

The timing models are written from the functional mode's constraints with ``scan_en`` held low, without the port
driving cell (the SoC gives its own drivers) and with no clock source latency, so that each model carries the
block's own clock insertion delay. With both corners loaded in one session, the fast model would take the slow
corner's clock-to-output delays and hide hold misses at the SoC level, which is why each corner has its own
session.

The eight ``fakeram_256x64`` cells are empty in the GDS: the kit has only the abstract (LEF and Liberty) of that
memory, and the flow streams it as an empty cell.

The timing of the SRAM macros rests on the kit's single typical view of ``fakeram_256x64``, which is derated by
10% in both directions. Every figure that includes the macros is therefore an estimate.

Pins
====

==========  ==================================================================================================
Edge        Pins
==========  ==================================================================================================
south       ``s_axis_tdata[63:0]``, ``s_axis_tuser[1:0]``, ``s_axis_tlast``, ``s_axis_tvalid``,
            ``s_axis_tready``, spread over the middle of the edge
north       ``m_axis_tdata[31:0]``, ``m_axis_tuser[1:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
            ``m_axis_tready``, spread over the middle of the edge
west        ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
east        none
==========  ==================================================================================================

Signal pins and signal routing stay on M1 to M7. M8 and M9 carry only the power grid.

Timing budgets
==============

Every port is timed against the mean arrival of ``core_clk`` at the block's registers. The budgets below are the
delay the SoC may spend outside the block, driven by ``BUFx2_ASAP7_75t_R`` and loaded by 5 fF.

====================  =======================  ==================================================
Mode                  Port group               Budget outside the block
====================  =======================  ==================================================
func (904.22 ps)      ingress inputs           360 ps
func                  egress outputs           400 ps
func                  ``core_rst_n``           450 ps
shift (10 ns)         every port               3 ns in, 3 ns out
====================  =======================  ==================================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes, with 5% on-chip variation.

Clock, reset and test
=====================

``core_clk`` is the only clock. It runs at 1,105.92 MHz in the functional mode and at 100 MHz for scan shift, on
the same pin. ``core_rst_n`` is synchronous and active low. The ports go quiet in the first cycle after it is
sampled low and accept the first transfer at the fourth rising edge after it is sampled high. The interface
specification gives the cycle table.

Every flop is on one of eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. The chains use ``SDFH`` cells,
which have only an inverted output, so each stage inverts the shifted bit. ``scan_en`` selects shift and is also
the test enable of every clock gate. While it is high the SRAMs are disabled. A scan shift leaves every flop
undefined, so a reset must follow before functional traffic.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V for the slow corner. The grid has M1 and M2 rails,
straps that reach the SRAMs' M4 power pins, and M8 and M9 straps that carry power only. The SoC feeds the block on
its M9 straps. Its upper grid is assumed to cross the block at a quarter and three quarters of the block's height
(y = 24.7 µm and 74.1 µm) and to land on every M9 strap there, 36 points per rail. Sign-off's drop analysis uses
exactly these points. The static IR drop limit of 3% per rail is the block's share, and the SoC grid's own drop comes on
top. The analysis counts each SRAM macro with at least 2.5 mW.
