====================
Core and chip top
====================

1. Structure
============

``amf_chip`` contains the 60 pads, four scan-out multiplexers and the core
``amf_core``. The core contains the reset synchronizers, the register ring, the
MBIST controller, the twelve SRAM wrappers with their port selection, and the
datapath units. ``LANES`` is a parameter of ``amf_core``, set by the design
file's define ``AMF_LANES`` (2 without it, 4 in ``amf_chip4``), and is passed
to ``conv_array`` and ``magnitude``.

The instances of ``amf_core`` are listed below.

=====================  ==================  =============  ==========================
Instance               Module              Clock          Reset
=====================  ==================  =============  ==========================
u_reset_core           reset_sync          clk            rst_n
u_reset_fe             reset_sync          clk            rst_n, dp_reset
u_reset_dp             reset_sync          clk            rst_n, dp_reset, MBIST
u_reset_adc            reset_sync          adc_clk        rst_n, dp_reset
u_reset_ring           reset_sync          ring_clk       rst_n
u_reg_ring             reg_ring            ring_clk, clk  rst_ring_n, rst_core_n
u_mbist                mbist               clk            rst_core_n
u_adc_capture          adc_capture         adc_clk        rst_adc_n
u_cdc_fifo             cdc_fifo            adc_clk, clk   rst_adc_n, rst_fe_n
u_ddc                  ddc                 clk            rst_fe_n
u_burst_capture        burst_capture       clk            rst_dp_n, rst_fe_n
u_solver               solver              clk            rst_dp_n
u_conv_array           conv_array          clk            rst_dp_n
u_magnitude            magnitude           clk            rst_dp_n
u_video_out            video_out           clk            rst_dp_n
u_bank_a0..a3          sram_512x32         clk            rst_core_n
u_bank_b0..b3          sram_512x32         clk            rst_core_n
u_taps0, u_taps1       sram_64x64          clk            rst_core_n
u_vec0, u_vec1         sram_256x64         clk            rst_core_n
=====================  ==================  =============  ==========================

2. Memories
===========

2.1 Wrappers
------------

Each wrapper holds one kit macro (``u_macro``) and a clock gate whose enable is
``men | bist_active``. The gated clock drives both ``A_CLK`` and
``A_BIST_CLK``. ``A_DLY`` is tied high and both bit masks are all ones, so
every write stores a whole word. ``A_DOUT`` goes straight into a register that
is loaded on every ``clk`` edge, and ``dout`` is that register. A read
therefore has a latency of two cycles. If ``men``, ``ren`` and ``addr`` are
driven in cycle c, the word is on ``dout`` in cycle c + 2 and stays there until
the next read.

The wrapper ports are listed below. The address width follows the depth.

==============  =====  =============  ===================================================
Port            Dir    Width          Function
==============  =====  =============  ===================================================
clk             in     1              Free-running core clock
test_mode       in     1              Test enable of the clock gate
rst_n           in     1              Clears the read register and the fail flag
men             in     1              Access in this cycle
wen             in     1              Write
ren             in     1              Read
addr            in     9, 8 or 6      Word address
din             in     32 or 64       Write data
dout            out    32 or 64       Read register
bist_active     in     1              Holds the clock gate open during MBIST
bist_en         in     1              Selects the BIST port of the macro
bist_men        in     1              BIST access (masked by depth inside)
bist_wen        in     1              BIST write
bist_ren        in     1              BIST read
bist_addr       in     9              Broadcast BIST address
bist_data       in     1              Data background, copied to every bit
bist_compare    in     1              Compare ``dout`` in this cycle
bist_expect     in     1              Expected background
bist_clear      in     1              Clears the fail flag
fail            out    1              Sticky fail flag
==============  =====  =============  ===================================================

2.2 Port selection
------------------

The banks and tap buffers are shared by a writer and a reader. Selection is
combinational in ``amf_core`` on registered unit outputs, as described below.

============  ============================================  ============================================
Macros        Written by                                    Read by
============  ============================================  ============================================
u_bank_a*     ``burst_capture`` when bank_wr_set = 0 and    ``conv_array`` when bank_rd_set = 0
              bank_wr_bank selects the bank
u_bank_b*     ``burst_capture`` when bank_wr_set = 1 and    ``conv_array`` when bank_rd_set = 1
              bank_wr_bank selects the bank
u_taps0       ``solver`` when tap_wr_buf = 0                ``conv_array`` when tap_rd_buf = 0
u_taps1       ``solver`` when tap_wr_buf = 1                ``conv_array`` when tap_rd_buf = 1
u_vec0, 1     ``solver``                                    ``solver``
============  ============================================  ============================================

The capture and the lanes always work on different sets, and the solver and the
lanes on different tap buffers, so a macro is never written and read by two
units in one cycle. An immediate assertion in ``amf_core`` checks this for
every bank and tap buffer. Bank words carry I in bits 11:0 and Q in bits 27:16.
Tap words carry I in bits 15:0 and Q in bits 31:16, and bits 63:32 are written
as zero.

3. Resets
=========

3.1 Reset nets
--------------

Every flop has an asynchronous active-low reset. Each reset net is asserted
asynchronously and released by its own ``reset_sync`` on the second rising edge
of its clock after the source goes inactive. In ``test_mode`` every
synchronizer is bypassed and ``rst_n`` drives the nets directly. The nets are
listed below.

============  ========  ================================  ============================================
Net           Clock     Asserted by                       Resets
============  ========  ================================  ============================================
rst_core_n    clk       rst_n                             ``reg_ring`` clk side and configuration,
                                                          ``mbist`` and ``mbist_active``, wrapper read
                                                          registers and fail flags
rst_fe_n      clk       rst_n, dp_reset                   FIFO read side, ``ddc``, trigger drop counter
rst_dp_n      clk       rst_n, dp_reset, mbist_active     ``burst_capture`` (not its drop counter),
                                                          ``solver``, ``conv_array``, ``magnitude``,
                                                          ``video_out``
rst_adc_n     adc_clk   rst_n, dp_reset                   ``adc_capture``, FIFO write side, trigger
                                                          synchronizer
rst_ring_n    ring_clk  rst_n                             ``reg_ring`` ring side
============  ========  ================================  ============================================

3.2 Minimum lengths
-------------------

The minimum length of each reset source is given below. Assertion is
asynchronous everywhere, so no clock has to run while a reset is held.

==============  ==================  ========================================================
Source          Minimum length      Reason
==============  ==================  ========================================================
rst_n           1 us                Covers 8 ``ring_clk`` periods, the slowest clock
dp_reset        113 ``ring_clk``    One frame and the frame gap, the shortest time between
                periods (11.3 us)   the update that sets it and the one that clears it
mbist_active    8 ``clk`` cycles    Shortest run, aborted in the first entry cycle
==============  ==================  ========================================================

3.3 Reset of one source alone
-----------------------------

``rst_n`` always resets every domain, but each domain leaves reset only on
its own clock. A domain whose clock is stopped when ``rst_n`` rises stays in
reset. With ``adc_clk`` stopped, no samples enter the FIFO, the read side sees
an empty FIFO and no trigger is marked. With ``ring_clk`` stopped, the core runs
with the reset configuration. With ``clk`` stopped, a frame that ends in that
time is applied when the ``clk`` side leaves reset.

``dp_reset`` resets the front end, the ADC domain and the datapath together,
so both sides of the FIFO are always cleared at once. The ring, the
configuration, the MBIST controller and its results keep their values. The drop
counter is cleared. While it is set, samples and triggers are ignored,
``vid_clk``, ``vid_valid`` and ``vid_data`` are 0, and no set is valid. After
it is cleared, ``rst_fe_n`` and ``rst_dp_n`` are released two ``clk`` edges
after the configuration update and ``rst_adc_n`` two ``adc_clk`` edges after
it. The first trigger accepted after that starts a fresh capture. No video follows
from data captured before the reset.

``mbist_active`` resets only the datapath. The front end keeps running, and
triggers that arrive during MBIST are dropped and counted. Every set's valid
flag is cleared, so no video follows from data captured before MBIST.

4. Pads
=======

4.1 Pad ring
------------

All 60 pads are instantiated in ``amf_chip``. The ports of ``amf_chip`` are the
42 signal pads. The supply pads have no port, carry ``(* keep *)`` and leave
their supply pins unconnected in RTL, since the flow connects supplies by name.
The pads are listed below by edge.

=====  ======================  ===  ========================  ==============================
Edge   Port or supply          Dir  Cell                      Instances
=====  ======================  ===  ========================  ==============================
W      adc_clk                 in   sg13g2_IOPadIn            u_pad_adc_clk
W      adc_data[13:0]          in   sg13g2_IOPadIn            u_pad_adc_data_0 .. _13
W      VDD, VSS                     sg13g2_IOPadVdd/Vss       u_pad_vdd_w, u_pad_vss_w
S      vid_clk                 out  sg13g2_IOPadOut16mA       u_pad_vid_clk
S      vid_valid               out  sg13g2_IOPadOut16mA       u_pad_vid_valid
S      vid_data[15:0]          out  sg13g2_IOPadOut16mA       u_pad_vid_data_0 .. _15
S      VDD, VSS                     sg13g2_IOPadVdd/Vss       u_pad_vdd_s, u_pad_vss_s
S      2 IOVDD, 2 IOVSS             sg13g2_IOPadIOVdd/IOVss   u_pad_iovdd_s0, _s1,
                                                              u_pad_iovss_s0, _s1
E      clk                     in   sg13g2_IOPadIn            u_pad_clk
E      rst_n                   in   sg13g2_IOPadIn            u_pad_rst_n
E      trig                    in   sg13g2_IOPadIn            u_pad_trig
E      ring_clk                in   sg13g2_IOPadIn            u_pad_ring_clk
E      ring_sel                in   sg13g2_IOPadIn            u_pad_ring_sel
E      ring_di                 in   sg13g2_IOPadIn            u_pad_ring_di
E      ring_do                 out  sg13g2_IOPadOut4mA        u_pad_ring_do
E      scan_en                 in   sg13g2_IOPadIn            u_pad_scan_en
E      test_mode               in   sg13g2_IOPadIn            u_pad_test_mode
E      VDD, VSS                     sg13g2_IOPadVdd/Vss       u_pad_vdd_e, u_pad_vss_e
E      IOVDD, IOVSS                 sg13g2_IOPadIOVdd/IOVss   u_pad_iovdd_e, u_pad_iovss_e
N      2 VDD, 2 VSS                 sg13g2_IOPadVdd/Vss       u_pad_vdd_n0, _n1,
                                                              u_pad_vss_n0, _n1
N      IOVDD, IOVSS                 sg13g2_IOPadIOVdd/IOVss   u_pad_iovdd_n, u_pad_iovss_n
=====  ======================  ===  ========================  ==============================

4.2 Scan pins
-------------

In scan shift ``adc_data[3:0]`` carry ``scan_in[3:0]``. The core's
``scan_in`` is wired to the same pad outputs as ``adc_data[3:0]``. The
``vid_data[3:0]`` pads are driven through ``u_scan_out_mux_0`` to ``_3``
(``sg13g2_mux2_1``), which select the core's ``scan_out`` while ``scan_en`` is
high and ``vid_data`` otherwise. ``scan_out`` is tied low in RTL and is driven
by the scan stitch. ``lockup_latch`` wraps ``sg13g2_dllrq_1`` with its reset
tied inactive. It is transparent while its clock is low and is placed by the
stitch where a chain crosses between clock domains.

5. Provisions for the late change
=================================

Two nets are kept for the sticky overflow bit that is added as a metal-only
change. Ring bit 103 is driven by ``u_reg_ring/u_reserved_tie``
(``sg13g2_tielo``) through the ``clk``-side snapshot and the ring-side status
holding register, so rewiring the tie output moves the new bit through the
existing handshake. The FIFO full flag of ``video_out`` ends on the net
``video_fifo_full`` in ``amf_core``, which carries ``(* keep *)`` and has no
load in the base design.
