===============================
Snowstorm-CHE integration notes
===============================

Snowstorm-CHE combines the DMRS least-squares channel estimates of a bundle of up to eight PUSCH slots into one
estimate per slot and subcarrier. It takes two estimates per beat from the front-end estimator on a 64-bit
AXI4-Stream port, stores each slot in one of eight SRAM banks, corrects every slot for the common phase and drift of
the bundle, and sends one combined estimate per beat to the equalizer on a 32-bit AXI4-Stream port, followed by a
report packet for each bundle. It is delivered as one flat ASAP7 hard macro, ``snowstorm_che``, of 395.28 ×
98.82 µm, with one clock, one synchronous reset, eight scan chains and eight ``fakeram_256x64`` SRAM macros inside.
The SoC carries four copies, one for each 100 MHz carrier, and each copy sits between its front-end estimator on the
south side and its equalizer on the north side. The packet formats and the ordering rules at the ports are given in
the Snowstorm-CHE interface specification.

Pins
====

Every pin lies on the edge that faces its neighbour. The macro was built and its views were checked in R0 only.
Placed in MX or R180, it would turn the ingress port away from the front-end estimator.

==================  =========  ====  =====  ======  ==============================================
Port                Direction  Bits  Edge   Layer   Position
==================  =========  ====  =====  ======  ==============================================
``s_axis_tdata``    in         64    south  M5      all ingress pins within x = 98.9 to 182.6 µm
``s_axis_tuser``    in         2     south  M5
``s_axis_tlast``    in         1     south  M5
``s_axis_tvalid``   in         1     south  M5
``s_axis_tready``   out        1     south  M5
``m_axis_tdata``    out        32    north  M5      all egress pins within x = 274.2 to 289.7 µm
``m_axis_tuser``    out        2     north  M5
``m_axis_tlast``    out        1     north  M5
``m_axis_tvalid``   out        1     north  M5
``m_axis_tready``   in         1     north  M5
``core_clk``        in         1     west   M4      all west pins within y = 19.2 to 25.8 µm,
``core_rst_n``      in         1     west   M4      below the bank row
``scan_en``         in         1     west   M4
``scan_in``         in         8     west   M4
``scan_out``        out        8     west   M4
``VDD``, ``VSS``    inout      1     none   M9      straps across the die (see Power)
==================  =========  ====  =====  ======  ==============================================

The east edge has no pins. The LEF obstructs every layer from M1 to M9 over the whole die, so the SoC routes
nothing across the block and connects to it only at these pins.

Port budgets
============

A budget is the time that the SoC may spend outside the block, counted from the mean arrival of ``core_clk`` at the
block's registers. The block was closed with each input driven by a ``BUFx2_ASAP7_75t_R`` and each output loaded by
5 fF, with 27 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. The minimum budgets are zero, so an
input must not change before the mean clock arrival and an output holds its value until then.

================  =======================================================================  ==========
Mode              Ports                                                                    Budget
================  =======================================================================  ==========
func, 904.22 ps   ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``  360 ps in
func              ``m_axis_tready``, ``scan_en``, ``scan_in``                              360 ps in
func              ``core_rst_n``                                                           450 ps in
func              ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``  400 ps out
func              ``s_axis_tready``, ``scan_out``                                          400 ps out
shift, 10 ns      every input                                                              3 ns in
shift             every output                                                             3 ns out
================  =======================================================================  ==========

The derivation of these budgets is in the Snowstorm-CHE specification, section Clocks, modes and test.

Clock
=====

``core_clk`` is the only clock. It runs at 1,105.92 MHz in the functional mode and at 100 MHz for scan shift, on the
same pin. Inside the block it runs as a trunk from the west pin to the middle of the core and fans out from there.
The banks' clocks are tapped ahead of their registers to give the banks their input hold, and each bank's clock
is gated by its registered request inside the block: 44.4 to 74.2 ps ahead at the macro pins at the tree step of
run signoff_9 (release 1.1), where 50 ps was planned.

=================================================  =======================  =====================
Item                                               Value                    Run
=================================================  =======================  =====================
pin                                                ``core_clk``, west, M4
mean clock arrival at the registers, SS            415.2 ps (sign-off)      signoff_9
mean clock arrival at the registers, FF            267.7 ps (FF view)       signoff_9
=================================================  =======================  =====================

The port budgets assume that the registers at the SoC end of each port path are clocked at the same time as the
block's registers on average. The SoC's clock tree must therefore reach ``core_clk`` earlier than those registers by
the mean clock arrival. Each Liberty view states its own mean arrival in the library's ``comment`` attribute, and
its clock tree path gives the earliest and the latest clock pin inside the block.

The SoC must time the block with a propagated clock. With an ideal clock, OpenSTA takes the model's clock tree path
out of the clock-to-output and setup arcs, and the port paths then read several hundred picoseconds wrong.

Reset
=====

``core_rst_n`` is a synchronous reset, active low, with a budget of 450 ps. It is sampled by three flops in a row,
and a single low sample resets the whole block. From the first cycle after the edge that samples it low,
``s_axis_tready`` and ``m_axis_tvalid`` are low, and they stay low until a few cycles after it is sampled high
again. A beat that was in flight is lost in both directions, and nothing is resumed. ``core_rst_n`` is the reset of
both streams: the front-end estimator is reset only together with the block, or it keeps an offered beat until
that beat is taken. The ingress takes the beat on the bus at every edge at which ``s_axis_tready`` is high, which
is correct for a master that drops ``s_axis_tvalid`` before the handshake only while the block is in reset. A
front-end estimator reset alone in such a cycle would have its idle bus taken as a beat, for example as the
last beat of a slot or as a row of the Wiener table. The cycle table is in the Snowstorm-CHE interface specification,
section Reset. Each copy has its own reset pin, and a reset of one copy does not affect the others.

Scan
====

Every flop is on one of eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched by
location after placement, and each one starts and ends at the west edge.

=============================  ============================================================  ==========
Item                           Value                                                         Run
=============================  ============================================================  ==========
chains                         8
chain length                   1,416 or 1,417 flops                                          signoff_7
shift rate                     100 MHz on ``core_clk``
``scan_en`` high               selects shift, opens every clock gate and disables the banks
stage                          ``SDFH`` flops, whose only output is inverted
=============================  ============================================================  ==========

Each stage inverts the shifted bit, so the bit that leaves ``scan_out[i]`` after passing through n flops is the bit
that entered ``scan_in[i]``, inverted n times. Each ``scan_out[i]`` passes an AND gate with ``scan_en`` ahead of its
port buffer, so it is low whenever ``scan_en`` is low: it does not toggle in the functional mode, and it is known
from the first clock edge of a reset. The tester reads the first bit of an unload once ``scan_en`` is high, as
usual. The functional views give ``scan_out`` no arc for that reason; its timing is the shift mode's.
``scan_en`` is constant in each mode. The SoC must change it only
while ``core_clk`` is stopped or runs at the shift rate, since the functional views are written with ``scan_en``
low and give it no arc. The paths from ``scan_en`` were closed within two functional cycles, so one shift cycle
leaves ample margin. A shift leaves every flop undefined, so the SoC must reset the block after shift and before
functional traffic. While ``scan_en`` is high, and until the reset that follows a shift, the functional inputs are
free and the functional outputs are undefined.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V for the slow corner. The grid has M1 and M2 rails,
straps on M5 and M6, straps over the banks that reach their M4 power pins, and M7, M8 and M9 straps. The supply
pins are the M9 straps.

======  =====  ======  ==================  ================================  =====================
Rail    Layer  Straps  Width               Centres                           Extent
======  =====  ======  ==================  ================================  =====================
VDD     M9     18      1.6 µm              x = 12.92 + 21.6 k µm, k = 0..17  y = 1.07 to 97.75 µm
VSS     M9     18      1.6 µm              x = 9.72 + 21.6 k µm, k = 0..17   y = 1.07 to 97.75 µm
======  =====  ======  ==================  ================================  =====================

The SoC's upper grid is assumed to cross the block at a quarter and three quarters of its height (y = 24.7 µm and
74.1 µm) and to land on every M9 strap there, which gives 36 feed points per rail. Sign-off's drop analysis feeds
the block at exactly these points. The static IR drop limit of 3% per rail is the block's share, and the drop of
the SoC's own grid up to the feed points comes on top of it.

The specification assumes 2.5 mW for each SRAM macro. Sign-off's analysis runs at the typical corner with the
activity of the testbench's sustained workload. In release 1.1 each bank's clock runs only in the cycles that
access it, and each SRAM draws 0.75 mW from its Liberty model (3.12 mW in release 1.0). The resulting drop is
2.29% (16.0 mV) on the worst rail, with 36.56 mW for the whole block (run signoff_9). The drop at the
specification's 2.5 mW per SRAM was not analysed for release 1.1 (release 1.0, at 3.12 mW per SRAM, gave 1.70% on
VDD and 2.11% on VSS on the same grid). These figures rest on the kit's typical-only view of ``fakeram_256x64``
and are estimates. Each of the four copies draws this power from the SoC's grid.

Views
=====

``make views`` builds every view from the final database after the ECOs and writes it to ``build/views``.
``make commit-views`` copies the LEF and the two Liberty files to ``views``, where they are committed, and sign-off
checks that each new build gives the same files. Each of these three files begins with a line that says it is generated and by what.
It ends with the view check below and its failure test.

==============================  ==================================================================================
View                            How it is built
==============================  ==================================================================================
``snowstorm_che.gds``           the GDS that the flow streams from the final database
``snowstorm_che.lef``           ``write_abstract_lef -bloat_occupied_layers`` on the final database, with
                                obstructions over the whole die
``snowstorm_che.v``             the final netlist, without physical-only cells and without supply ports
``snowstorm_che.spef``          parasitics extracted by OpenRCX from the final database; the kit has one OpenRCX
                                rule set, so this one SPEF serves the SS and the FF corner alike
``snowstorm_che_ss.lib``        timing model at SS, 0.63 V, 100 °C, written in a session with only the SS
                                libraries loaded
``snowstorm_che_ff.lib``        timing model at FF, 0.77 V, 0 °C, written in a session with only the FF
                                libraries loaded
``snowstorm_che_func_ss.sdc``   the functional mode's constraints for timing at SS, plain SDC written by
                                ``write_sdc`` in a session with the final database, the SPEF and only the SS
                                libraries loaded
``snowstorm_che_func_ff.sdc``   the same at FF
``snowstorm_che_shift_ss.sdc``  the scan shift mode's constraints at SS
``snowstorm_che_shift_ff.sdc``  the same at FF
==============================  ==================================================================================

The four SDC files are the constraints that sign-off timed, resolved to plain SDC in the same kind of session that
sign-off uses (one per mode and corner): clock, propagated clock, uncertainty, derates, the ``scan_en`` case
analysis, the port driver and load, and the port delays against ``core_clk``. They source nothing and set no Tcl
variable, and the implementation flow's own commands (the multicycle paths from ``scan_en`` and a fanout limit that
it splits nets by) are not in them. Each port delay counts from the mean clock arrival at the registers, written
as ``-reference_pin`` on the clock pin of the register whose arrival lies nearest that mean. The timer takes that
pin's own arrival at whatever corner it times, so the file follows the corner's clock tree. The register nearest
the mean is chosen per mode and corner, though, and differs between them (in release 1.0.1 four different
registers), so there is one file per mode and corner: read the SS file in the SS session and the FF file in the
FF session. The times are in picoseconds and the capacitances in
femtofarads, the units of the kit's Liberty files, which these files do not set themselves.

The timing models come from the functional constraints with ``scan_en`` held low, a propagated clock, no source
latency and no driving cell on the ports. The SoC gives its own drivers, and a driving cell on the clock port
would be counted into every arc. With both corners loaded in one session, the fast model would take the slow
corner's clock-to-output and hide hold misses at the SoC level, so each corner has its own session.
``write_timing_model`` leaves out the 5% on-chip variation of the constraints, so the models hold nominal delays for
their corner. The block's share of each port path is signed off with that variation in the block's own run, and the
SoC applies its own derates on its side. The supplies are ``pg_pin`` groups, and the cell's area is the macro's
footprint.

The eight ``fakeram_256x64`` cells are empty in the GDS, because the kit has only the abstract (LEF and Liberty) of
that memory. Every timing figure that passes through the banks rests on the kit's single typical view of the macro,
derated by 10% in both directions, and is an estimate.

``make check-views`` reads the LEF and the Liberty files as the SoC would, in a fresh OpenROAD session for each
corner with only the kit's technology LEF, its cell LEF and Liberty, and the block's two views. It checks the size
against the die, every pin's edge and layer, the supply pins against the feed points, the obstructions, and that
LEF and Liberty agree on pins and directions. It then times one instance against the budgets above from the mean
clock arrival that the view states (``scan_en`` and ``scan_out`` aside, which have no arc in the functional views), and checks that the FF view's clock-to-output stays below 85% of the SS view's
on every output, and that each view's nominal voltage and temperature are those of the kit's cells at its corner.
It also reads each hand-off SDC file in a fresh OpenSTA session for its mode and corner, with the sign-off
installation hidden behind an empty private mount, the final netlist, the SPEF and the kit's Liberty of that corner
(the banks' included), and compares the worst setup and hold slack with sign-off's figures for that mode and
corner, within 1 ps, where sign-off's session counted the port delays from the same register. Where it chose
another register, the check prints both registers and both figures in place of the comparison. In release 1.0.1
the functional files match sign-off within 0.05 ps. Sign-off's shift sessions counted from the functional mode's
registers, while the flow's shift sessions chose others. The cause is not established; with ``scan_en`` held
high the clock gates take other conditional arcs than in the functional mode, which would move the registers'
arrivals. The shift files' figures are in the table below.
A plain STA session given the functional register in the shift mode found no path from ``scan_in``, so the shift
files keep their own.

=====  ======  ===========================  ===========================  ======================================
mode   corner  setup, file / sign-off (ps)  hold, file / sign-off (ps)   reference register of the file
=====  ======  ===========================  ===========================  ======================================
func   SS      4.28 / 4.30                  27.56 / 27.60                the same as sign-off's
func   FF      197.68 / 197.70              4.85 / 4.80                  the same as sign-off's
shift  SS      6,532.17 / 6,534.60          41.88 / 27.60                ``weight_gen/cordic_y[6][15]``, sign-off
                                                                         ``weight_gen/weight_row[5]...entry[5]``
shift  FF      6,693.70 / 6,693.50          17.28 / 4.80                 ``ingress/start_idle_q``, sign-off
                                                                         ``ingress/cfg_wt_data[23]``
=====  ======  ===========================  ===========================  ======================================

The figures are from run signoff_8 (sign-off's reports give 0.1 ps). Sign-off's worst shift hold at FF, +4.80
ps, is the path from ``scan_in[0]``, counted from its register. Counted from the file's register that path has at
least +17.28 ps, and the file's worst is a scan link inside the block. This is an open item: the shift files are
more optimistic than sign-off at ``scan_in`` by up to 12.5 ps at FF. Before the session it refuses any file that is not plain SDC (a ``source``, a Tcl variable or
control word, a command outside the hand-off set) or whose clock period differs from the specification's.
``make test-check-views`` shows that the check fails on a LEF with one pin moved to the wrong edge, on the SS
Liberty given as the FF one, on an SDC file that sources the sign-off helper, and on one whose clock period is
1,000 ps.

What the SoC checks
===================

The block's own sign-off covers what lies inside the macro. The SoC must check the rest:

* every copy in R0, with the south edge facing the front-end estimator and the north edge facing the equalizer
* port timing at SS and FF with a propagated clock, its own drivers and loads, and its own on-chip variation
* a clock tree that reaches ``core_clk`` earlier than the registers at the other end of each port path by the
  mean clock arrival
* hold at FF with the FF view
* ``scan_en`` changed only while the clock is stopped or at the shift rate, and a reset after every shift
* ``core_rst_n`` as the reset of both streams: the front-end estimator is reset only together with the block, or it
  keeps an offered beat until that beat is taken
* each copy's M9 straps fed at least at the 36 points per rail given above, with the drop of the SoC's own grid
  within its share
* ``VDD`` and ``VSS`` connected by the LEF's pins, since the netlist has no supply ports
* the stream-out, which must add the layout of the memory to the eight empty ``fakeram_256x64`` cells in each copy
  (32 in the SoC), or else treat that cell as a black box in DRC and LVS
