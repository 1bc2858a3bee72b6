=======================
dassie-amf Interface
=======================

1. Ports
========

The chip has 42 signal ports, each on its own pad. They are listed below with
the clock that times them and their budget at the pin. Input and output delays
are given against the named clock at its own pin, with a board driver equal to
``sg13g2_buf_4`` and a load of 5 pF on every port. In shift mode every port
other than the clocks is timed at 0 to 20 ns against the 20 MHz shift clock.

============== ==== ====================== ==== ================ ==========================================
Port           Dir  Pad cell               Edge Clock            Budget at the pin
============== ==== ====================== ==== ================ ==========================================
adc_clk        in   sg13g2_IOPadIn         W    (clock)          57.6 MHz, asynchronous to clk
adc_data[13:0] in   sg13g2_IOPadIn         W    adc_clk rise     Input delay 1.0 ns min, 7.0 ns max
vid_clk        out  sg13g2_IOPadOut16mA    S    (clock)          clk / 2, 57.6 MHz
vid_valid      out  sg13g2_IOPadOut16mA    S    vid_clk rise     Output delay 0 ns min, 7.8 ns max
vid_data[15:0] out  sg13g2_IOPadOut16mA    S    vid_clk rise     Output delay 0 ns min, 7.8 ns max
clk            in   sg13g2_IOPadIn         E    (clock)          115.2 MHz, duty cycle 45% to 55%
rst_n          in   sg13g2_IOPadIn         E    asynchronous     Low for at least 1 us
trig           in   sg13g2_IOPadIn         E    asynchronous     High and low for at least 34.7 ns each
ring_clk       in   sg13g2_IOPadIn         E    (clock)          10 MHz at most, asynchronous to clk
ring_sel       in   sg13g2_IOPadIn         E    ring_clk rise    Input delay 0 ns min, 40 ns max
ring_di        in   sg13g2_IOPadIn         E    ring_clk rise    Input delay 0 ns min, 40 ns max
ring_do        out  sg13g2_IOPadOut4mA     E    ring_clk rise    Output delay 0 ns min, 40 ns max
scan_en        in   sg13g2_IOPadIn         E    static in func   Low in func and mbist
test_mode      in   sg13g2_IOPadIn         E    static in func   Low in func and mbist
============== ==== ====================== ==== ================ ==========================================

In shift mode adc_data[3:0] carry scan_in[3:0], and vid_data[3:0] carry
scan_out[3:0] while scan_en is high. The supply pads have no ports.

2. ADC Port and Trigger
=======================

The ADC launches each sample on a rising edge of adc_clk, and the chip
registers it on the next rising edge. A sample is counted by the adc_clk edge
that registers it. Every edge registers a sample once the ADC domain is out of
reset, and the chip never stalls the ADC.

trig is asynchronous. It is synchronized into adc_clk, and its rising edge
marks a sample. A trig that rises after the edge of sample n-1 and before the
edge of sample n marks sample n+1. A rise within the synchronizer's setup and
hold window at the edge of sample n may mark sample n+2 instead. trig must stay
high for at least two adc_clk periods and low for at least two before it rises
again, or the edge may be missed. Whether a marked trigger is accepted is set
by the rules of the specification, section 5.2, and a dropped trigger is
counted in drop_count.

3. Video Port
=============

vid_clk is held at 0 while rst_dp_n is low, first rises on the third falling
clk edge after rst_dp_n is released, and then runs at half the core clock.
vid_data and vid_valid change only while vid_clk is high, half a core period
after its rising edge, and the receiver captures them on the rising edge of
vid_clk. Each rising edge with vid_valid high carries one word, and there is
no flow control. While vid_valid is low, vid_data holds the last word sent.
The port timing is shown below for a 115.2 MHz clk at 50% duty cycle, before
OCV.

============================================= ===========
Quantity                                      Value
============================================= ===========
vid_clk period                                17.36 ns
Data change after the vid_clk rise            4.34 ns
Setup available against the 7.8 ns budget     5.2 ns
Hold available against the 0 ns budget        4.3 ns
============================================= ===========

Sign-off times the port at both ends of the duty cycle range: at 45% the
setup available is 4.8 ns, and at 55% the hold available is 3.9 ns.

Each sweep is 2,048 words in bin order, from bin 0 at range_start. The first
word of a sweep follows a gap of at least 64 vid_clk periods with vid_valid
low, and within a sweep vid_valid is never low for 64 periods or more. A
receiver can therefore take such a gap as the start of a sweep. A sweep that
is cut short by a datapath reset or by MBIST ends with fewer than 2,048 words,
and the next sweep still begins after a gap of at least 64 periods.

A word is m 2^(15-E) (specification, section 3), so 32,768 is a filter output
of 1 in true units (y 2^-E = 1) and 65,535 is saturation. While rst_dp_n is low, vid_clk,
vid_valid and vid_data are held at 0.

4. Register Ring
================

4.1 Frame Protocol
------------------

The ring is a 104-bit shift register on ring_clk, shifted LSB first on ring_di
and ring_do. A frame is a stretch of rising ring_clk edges with ring_sel high,
numbered from edge 0.

- Edge 0, the first edge with ring_sel high after an edge with ring_sel low,
  loads the register with the status in bits 103:41 and the configuration in
  bits 40:0. ring_do then shows bit 0.
- Edges 1 to 104 shift the register right, taking ring_di into bit 103. The
  value on ring_di at edge k becomes bit k-1 of the new configuration, and
  ring_do shows bit k of the loaded value after edge k. The host samples bit k
  at edge k+1.
- Edge 105, the first edge with ring_sel low, is the update edge. The
  configuration field (bits 40:0) is copied into the ring-side shadow, and a
  request toggles toward clk.

ring_sel must therefore be high for exactly 105 edges. A frame of any other
length updates the configuration from whatever the register holds in bits
40:0, and is not supported. Status bits written in a frame are ignored.

A frame always writes the configuration. To read without a change, the host
sends back the configuration bits that it receives. Returning each bit of
ring_do on ring_di one edge later does this, because bit k appears after
edge k and is taken at edge k+1 into position k. If the clk side is still in
reset when a frame ends, its update is applied on the first clk edges after
that side leaves reset.

4.2 Update and Status Snapshot
------------------------------

On the toggled request the clk side loads its configuration registers from the
shadow, takes a snapshot of the status and toggles an acknowledge back. On the
acknowledge the ring side loads its status holding register from the snapshot,
and the next frame loads that snapshot at edge 0. A frame therefore returns the
status taken at the previous frame's update, and a host that wants current
status sends two frames.

The handshake times are listed below, counted from the update edge U. The
larger figure in each row allows one more edge for a synchronizer that
resolves late.

========================================================= =========================================
Event                                                     Time after U
========================================================= =========================================
Configuration registers loaded, status snapshot taken     Third or fourth clk edge (at most 35 ns)
Status holding register loaded on the ring side           Edge U+3 or U+4
Earliest next load edge                                   Edge U+8
========================================================= =========================================

Frames must be separated by at least eight ring_clk edges with ring_sel low,
counting the update edge, so that the handshake has completed before the next
load. All configuration fields of one frame load on one clk edge, so no part of
the chip ever sees a mix of two frames.

After rst_n rises, the ring side leaves reset on the second ring_clk edge, or
the third if rst_n rises within that edge's setup window. The first frame may
load on the next edge. While the ring side is in reset, ring_sel and ring_di
are ignored and ring_do is low.

4.3 Register Map
----------------

The ring's fields are listed below. Bit 0 is shifted out first. The rw fields
take effect at the update of the frame that writes them, and their reset value
is loaded by rst_n. The ro fields show the status snapshot.

======== ============== ==== ============= ===================================================================
Bits     Field          Acc  Reset         Effect
======== ============== ==== ============= ===================================================================
6:0      tap_count      rw   64            Filter length N, latched at the next accepted trigger and clamped
                                           to 4 to 64 there. Reads back as written.
14:7     loading        rw   16            Loading factor L, delta = floor(r[0] L / 256). Latched at the next
                                           accepted trigger.
26:15    range_start    rw   0             First sweep bin, in DDC samples after the marked sample. Latched
                                           at the next accepted trigger.
27       dp_reset       rw   0             1 holds the ADC domain, the front end and the datapath in reset.
28       mbist_run      rw   0             A rise starts MBIST. Clearing it during a march aborts it.
40:29    mbist_select   rw   all ones      1 selects a macro for the next MBIST, in the macro order below.
41       mbist_done     ro   0             1 after a completed march. Cleared at the start of MBIST.
53:42    mbist_fail     ro   0             1 for a macro that failed, sticky, cleared at the start of MBIST.
69:54    drop_count     ro   0             Dropped triggers, saturating at 65,535, cleared by rst_n or dp_reset.
85:70    solve_cycles   ro   0             Cycles of the last solve, from the last replica sample written to the
                                           last tap written, saturating at 65,535, cleared by rst_n, dp_reset
                                           or MBIST.
102:86   sweep_cycles   ro   0             Cycles of the last sweep, from the first bank read to the write of the
                                           last word into the video FIFO, both included, saturating at 131,071,
                                           cleared by rst_n, dp_reset or MBIST.
103      video_overflow ro   0             ECO variant only: 1 after a word was offered to the full video FIFO,
                                           sticky, cleared by rst_n, dp_reset or MBIST (section 4.4). Reads 0
                                           in the base design, where a tie cell drives it.
======== ============== ==== ============= ===================================================================

The bits of mbist_select and mbist_fail follow the macro order below.

===== ============ ===== ============
Bit   Macro        Bit   Macro
===== ============ ===== ============
0     u_bank_a0    6     u_bank_b2
1     u_bank_a1    7     u_bank_b3
2     u_bank_a2    8     u_taps0
3     u_bank_a3    9     u_taps1
4     u_bank_b0    10    u_vec0
5     u_bank_b1    11    u_vec1
===== ============ ===== ============

4.4 Sticky Overflow Bit
-----------------------

Bit 103 records that the video FIFO has dropped a word. It exists only in the
ECO variant, and in the base design it always reads 0. The pacing of the lanes
keeps the FIFO from overflowing, so in normal operation the bit reads 0 in
both. The events that change it are listed below.

============================================= ==============================================================
Event                                         Bit 103
============================================= ==============================================================
Word offered to the video FIFO while it is    Set by the clk edge that drops the word, so it is 1 one clk
full                                          cycle after the event. It stays 1 until one of the resets below.
rst_n                                         Cleared. The first frame after rst_n returns 0, because the
                                              snapshot and the status holding register are reset as well.
dp_reset set (bit 27)                         Cleared when rst_dp_n is asserted, on the clk edge that loads
                                              dp_reset. The snapshot of that frame is taken on the same edge
                                              and may still hold 1, so the next frame can return 1 and the
                                              frame after it returns 0.
mbist_run set (bit 28)                        Cleared as for dp_reset, because MBIST holds rst_dp_n low.
Ring write to bit 103                         No effect. There is no clear by a ring write.
============================================= ==============================================================

The clk side takes the snapshot on the third or fourth clk edge after a
frame's update edge (section 4.2), and the next frame returns it. The snapshot
contains the bit if the overflow came on an earlier clk edge. A host that
sends two frames after an overflow therefore reads 1.

5. Requests That Meet
=====================

Wherever two requests can meet on one address, register or resource, the
outcome is given below. Where the order is free, the table says so and lists
the outcomes allowed.

==================================================== =========================================================================
Case                                                 Outcome
==================================================== =========================================================================
Trigger while a record is being captured             Dropped and counted. The DDC phase is not moved. A mark is judged on
                                                     the clk edge that would register output 0 of its record, and the
                                                     trigger is dropped if the capture is busy then.
Trigger within one DDC output period after the end   Order free. The trigger is accepted or dropped and counted, depending
of a capture                                         on whether its mark was carried to a later output.
Trigger while a solve runs                           Dropped and counted.
Trigger while the set to be written waits for        Dropped and counted. The waiting or running sweep goes on unchanged.
or is in a sweep
Trigger in the same cycle as the end of the sweep    Dropped and counted. The set is free from the cycle after its sweep
that frees its set                                   ends.
Trigger in the cycle of solve_done                   Accepted, if the other conditions hold, because the solver is idle
                                                     from that cycle. A trigger one cycle earlier is dropped.
Trigger in the first cycle after rst_dp_n rises      Dropped and counted, because the capture takes the configuration in
                                                     that cycle.
Trigger during dp_reset                              Not marked, because the ADC domain is in reset, and not counted.
Trigger during MBIST                                 Dropped and counted.
Ring write of tap_count, loading or range_start      Takes effect at the next accepted trigger. The running capture, solve
during a capture, solve or sweep                     and sweep keep the values latched in their own record.
Configuration update in the same cycle as a mark     Order free. The record takes the whole old or the whole new
                                                     configuration, never a mix.
dp_reset set during a sweep                          The sweep stops at once, the video port goes quiet with fewer than
                                                     2,048 words sent, both sets become invalid, drop_count is cleared.
                                                     No video follows until a trigger is captured and solved after the
                                                     release.
mbist_run set during traffic                         The datapath enters its soft reset at once, as for dp_reset, but the
                                                     ADC domain and the DDC keep running and drop_count counts the
                                                     triggers that arrive. The march starts seven cycles later.
mbist_run cleared during a march (abort)             The exit sequence runs in full. mbist_done stays 0, the fail flags
                                                     keep what was found, and the datapath restarts only after the exit.
                                                     An abort loaded on E5125 or later is ignored, and the run ends as a
                                                     full run with mbist_done 1 (specification, section 9.3).
mbist_run set while dp_reset is 1                    MBIST runs. The datapath stays in reset until both are released.
dp_reset set during MBIST                            MBIST goes on. The front end and ADC domain are reset as well.
mbist_select written during a march                  Takes effect at the next start of MBIST. The select is latched at
                                                     the start.
mbist_run cleared and set again during the exit      A new MBIST starts once the exit has completed. Frames are too far
of an abort                                          apart for this to happen, but the outcome is defined.
mbist_run left at 1 after a completed march          The datapath restarts after the exit. A new march needs mbist_run
                                                     cleared and set again.
Frame during the handshake of the previous frame     Not allowed. Frames are at least eight ring_clk edges apart.
rst_n during the ring's update handshake             Both sides are reset. The configuration returns to its reset values,
                                                     whether or not the frame's update had landed.
dp_reset or mbist_active during the handshake        No effect on the handshake. The ring and the configuration are not
                                                     reset.
rst_n or dp_reset during a word's FIFO crossing      Both sides of the FIFO are reset. The word is lost and the FIFO starts
                                                     empty on both sides.
ADC sample during the ADC domain's reset             Discarded. The first sample kept is the one registered on the first
                                                     adc_clk edge after release.
trig high when rst_adc_n is released                 Seen as a rising edge, so the sample registered on the second adc_clk
                                                     edge after release is marked.
Write and read of one sweep bank or tap buffer       Cannot occur. The capture and the solver write the other set and buffer
                                                     than the lanes read, and an RTL assertion checks it.
Video FIFO written while full                        Cannot occur, because of the pacing. In the ECO variant it sets bit 103
                                                     (section 4.4).
Overflow in the cycle in which rst_dp_n is asserted  The reset wins, and bit 103 reads 0 with the FIFO empty.
(ECO variant)
Overflow on the clk edge of a status snapshot        The snapshot holds the bit from before that edge, and the overflow
(ECO variant)                                        shows in the next snapshot.
==================================================== =========================================================================
