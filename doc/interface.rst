.. ---------------------------------------------------------------------------
.. interface.rst : Dahlia-TXCAL ports, registers and responses
.. ---------------------------------------------------------------------------

==============================
Dahlia-TXCAL interface
==============================

1. Ports
========

The block ``txcal`` has the ports below. "core" means the selected sample clock
(section 6 of the block specification). Sides are those of the floorplan.

==============  ====  =====  ========  ============  ===========================================
Port            Dir   Width  Clock     Side          Meaning
==============  ====  =====  ========  ============  ===========================================
clk_wb          in    1      -         south, west   115.2 MHz sample clock
clk_nb          in    1      -         south, west   76.8 MHz sample clock
rate_nb         in    1      async     south, west   1 selects narrowband
core_rst_n      in    1      async     south, west   core reset, active low
hclk            in    1      -         north         fabric clock, 50 MHz
hresetn         in    1      async     north         fabric reset, active low
scan_clk        in    1      -         south         scan shift clock, 25 MHz
scan_mode       in    1      static    south         1 in scan test
scan_en         in    1      scan_clk  south         1 while shifting
scan_in         in    8      scan_clk  south         chain inputs
scan_out        out   8      scan_clk  south         chain outputs
mod_amp         in    12     core      west          modem envelope, unsigned
mod_phase       in    16     core      west          modem phase, 65536 = 2 pi
mod_valid       in    1      core      west          modem sample valid
fb_i            in    12     core      east, lower   feedback I, two's complement
fb_q            in    12     core      east, lower   feedback Q, two's complement
fb_valid        in    1      core      east, lower   feedback sample valid
tx_env          out   12     core      east, upper   corrected envelope
tx_phase        out   16     core      east, upper   delayed phase
tx_valid        out   1      core      east, upper   output sample valid
ahb_hsel        in    1      hclk      north, east   AHB-Lite slave select
ahb_haddr       in    14     hclk      north, east   byte address
ahb_htrans      in    2      hclk      north, east   transfer type
ahb_hwrite      in    1      hclk      north, east   write
ahb_hsize       in    3      hclk      north, east   transfer size
ahb_hburst      in    3      hclk      north, east   burst type (ignored)
ahb_hprot       in    4      hclk      north, east   protection (ignored)
ahb_hwdata      in    32     hclk      north, east   write data
ahb_hready      in    1      hclk      north, east   bus ready
ahb_hrdata      out   32     hclk      north, east   read data
ahb_hreadyout   out   1      hclk      north, east   slave ready
ahb_hresp       out   1      hclk      north, east   1 = ERROR
ahb_irq         out   1      hclk      north, east   interrupt, active high
==============  ====  =====  ========  ============  ===========================================

The scan ports carry no function in the RTL. The eight chains are inserted by
the layout flow. scan_out is 0 in functional mode.

2. Live ports
=============

mod_amp, mod_phase and mod_valid are sampled on every rising core clock edge.
A sample with mod_valid = 0 enters the pipeline as zero and is never marked
valid at the output. tx_env, tx_phase and tx_valid change only on rising core
edges. While tx_valid is 0, tx_env and tx_phase may carry a half-valid sample
and must be ignored. fb_i, fb_q and fb_valid are sampled on every rising core
edge and used only during capture.

During a rate change the core takes these inputs on the old clock up to the
flush edge and on the new clock from its first edge. The modem must present
them on the old clock, within the old rate's budget, until the flush edge,
because the samples before it enter the filter history of the first six new
words (block specification, section 6.2).

3. AHB-Lite transfers
=====================

The slave takes 32-bit transfers (hsize = 2) at word-aligned addresses. A
transfer is accepted when ahb_hsel, ahb_htrans[1] and ahb_hready are all 1.
IDLE and BUSY transfers get an OKAY response with no action. Each beat of a
burst stands alone, and hburst and hprot are ignored.

hresetn must be released synchronously to hclk, as AHB-Lite's HRESETn is, and
within the 9.0 ns budget of the other AHB inputs. The slave and the register
bank take it without a synchronizer, and ahb_hreadyout is 1 during reset. A
transfer may therefore start in the first cycle after hresetn rises, whether
ahb_hready follows ahb_hreadyout or a shared bus holds it high, and it is served
like any later transfer.

Local registers answer with no wait state, except that a write waits while the
configuration is being resent after core_rst_n and then lands. A write that
lands on the edge at which the resend is sent is not in it. Core registers
and memories answer through the bridge, with wait states until the core has
answered (typically 8 to 12 hclk cycles). After hresetn alone, a core access in
the first cycle also waits for the core's half of the bridge to leave reset, and
then completes. The responses are listed below.

===================================================  ==========================================
Case                                                 Response
===================================================  ==========================================
hsize other than 2, address not word-aligned         ERROR (two cycles), no action
address outside the map                              ERROR, no action
word of the local or core range that names no        ERROR, no action
register (sections 5 and 6)
core register or memory while core_rst_n is on or    ERROR, no action
is being released into hclk
memory held by a running calibration (not u_log)     ERROR, no action
CMD with more than one of START_CAL, START_MEASURE,  ERROR, no action
ABORT set
CMD START_CAL, START_MEASURE or COMMIT during a run  ERROR, the run goes on unchanged
CMD CLEAR_CLIP alone during a run                    OKAY, CLIPPED cleared, the run goes on
write to a read-only register                        OKAY, ignored
write to u_log, also during a run                    OKAY, the addressed word of the entry is
                                                     replaced and the other word kept
===================================================  ==========================================

4. Address map
==============

The map below uses byte addresses. Outside a run every memory can be read and
written.

=================  ======================================================  ======
Range              Content                                                 Side
=================  ======================================================  ======
0x0000 - 0x00FF    local registers                                         hclk
0x0100 - 0x01FF    core registers                                          core
0x0400 - 0x07FF    u_twiddle, 256 words {wi, wr}                           core
0x0800 - 0x0FFF    u_log, 256 entries of two words (low word first)        core
0x1000 - 0x17FF    u_acc, 512 words of averaged power                      core
0x1800 - 0x1FFF    u_cap0, 512 words {q, i}                                core
0x2000 - 0x27FF    u_cap1, 512 words {q, i}                                core
0x2800 - 0x2BFF    u_bank0, 256 raw bank words {im, re}                    core
0x2C00 - 0x2FFF    u_bank1, 256 raw bank words {im, re}                    core
other              ERROR                                                   -
=================  ======================================================  ======

5. Local registers
==================

The local registers are reset by hresetn. Reserved bits read 0 and ignore
writes. M = (N-1)/2 is 4 at N = 9.

=======  =============  =====  ===========================================  ===========
Offset   Name           Type   Fields                                       Reset
=======  =============  =====  ===========================================  ===========
0x00     ID             RO     [31:0] 0x54584341                            0x54584341
0x04     CTRL           RW     [0] SRC_CHIRP, [3:1] AVG_LOG2                0
0x08     IRQ_STATUS     W1C    [0] DONE, [1] ABORTED, [2] RATE_ABORT        0
0x0C     IRQ_ENABLE     RW     [2:0] one bit for each IRQ_STATUS bit        0
0x10     SETTLE         RW     [15:0] settle cycles outside the block       64
0x14     SWEEP          RW     [8:0] START_BIN, [24:16] STEP_BIN            8, 1
0x18     CHIRP          RW     [11:0] AMP, [31:16] CENTRE_PHASE             2000, 0
0x1C     BAND_INB       RW     [8:0] LO, [24:16] HI                         0, 0
0x20     BAND_ADJL      RW     [8:0] LO, [24:16] HI                         0, 0
0x24     BAND_ADJU      RW     [8:0] LO, [24:16] HI                         0, 0
0x28     TAU_RANGE      RW     [11:0] LO, [27:16] HI (signed)               -2048, 2047
0x2C     BETA_RANGE     RW     [7:0] LO, [23:16] HI                         0, 255
0x30     CORR_WB_SET    RW     [11:0] TAU, [23:16] BETA (staged)            0
0x34     CORR_NB_SET    RW     [11:0] TAU, [23:16] BETA (staged)            0
0x38     CFG_STATUS     RO     [0] SYNCED                                   0
0x3C     TAPS           RO     [3:0] N                                      9
0x40+4k  COEF_A[k]      RW     [11:0] a_k, k = 0 to M                       a_M = 1024
0x54     REVISION       RO     [15:8] BASE, [7:0] METAL                     0x00000200
0x60+4k  COEF_B[k]      RW     [11:0] b_k, k = 0 to M                       0
=======  =============  =====  ===========================================  ===========

ahb_irq is the registered OR of IRQ_STATUS AND IRQ_ENABLE. An event that arrives
in the same cycle as a W1C write of its bit sets the bit. An event that occurs
while hresetn is asserted, or in the two core cycles after it rises, sets no
IRQ_STATUS bit. SYNCED falls with
hresetn and rises when a COMMIT or the automatic resend after core_rst_n has
landed. At a smaller N, the COEF_A and COEF_B words above k = M read 0 and
ignore writes. The words 0x58, 0x5C and 0x74 to 0xFC name no register at any
N. A COMMIT that raises SRC_CHIRP restarts the chirp generator, and one that
keeps it at 1 does not (the block specification, section 3).

REVISION holds constants and has no reset of its own. BASE counts the base
layers that carry spare cells and METAL the metal-only changes made on that
base (the block specification, sections 8.4 and 8.5). The first base reads
0x00000100, release 1.4 reads 0x00000101 and release 1.5, which makes the same
change again on the same base, reads 0x00000102. Release 1.6, the second base,
reads 0x00000200. STATUS.CLIPPED and CMD.CLEAR_CLIP exist where BASE >= 2, or
where BASE = 1 and METAL >= 1. Firmware must test both fields before it uses
them, because METAL counts afresh on every base.

6. Core registers
=================

Core registers are read and written through the bridge.

=======  =============  =====  ==============================================================
Offset   Name           Type   Fields
=======  =============  =====  ==============================================================
0x100    CMD            WO     [0] START_CAL, [1] START_MEASURE, [2] ABORT, [3] COMMIT,
                               [4] LOAD_CORR (with COMMIT), [5] CLEAR_CLIP; reads 0
0x104    STATUS         RO     [0] BUSY, [1] RATE_NB, [2] LATCHED_NB, [3] CORE_READY,
                               [4] CLIPPED
0x108    CORR_WB        RO     [11:0] TAU, [23:16] BETA of the stored wideband set
0x10C    CORR_NB        RO     [11:0] TAU, [23:16] BETA of the stored narrowband set
0x110    RES_INBAND     RO     in-band power of the last trial, sum[40:9]
0x114    RES_ADJ        RO     adjacent-channel power of the last trial, sum[40:9]
0x118    RES_SPUR       RO     largest bin outside the channel ranges
0x11C    RES_SPUR_BIN   RO     [8:0] its bin
0x120    RUN_COUNT      RO     [15:0] spectra since the last start, [31:16] trials
=======  =============  =====  ==============================================================

COMMIT copies the local configuration registers into the core's shadows. With
LOAD_CORR it also copies CORR_WB_SET and CORR_NB_SET into the stored sets. A
CMD with COMMIT and START_CAL or START_MEASURE loads the shadows, and with
LOAD_CORR the stored sets, before the run starts, and the run uses them.

CLIPPED is 1 once a valid word on tx_env has been clamped to 0 or 4095, and
CLEAR_CLIP clears it (the block specification, section 2.7). CLEAR_CLIP may be
written alone, also during a run, and is then answered OKAY. With COMMIT both
act. In a CMD that is answered ERROR it does nothing, so CLEAR_CLIP with COMMIT
during a run leaves CLIPPED set. Both bits exist from release 1.4, under the
REVISION rule of section 5. On the first base (0x00000100), STATUS[4] reads 0
and CMD[5] is ignored like any unused CMD bit.

The words 0x124 to 0x1FC name no register. After core_rst_n, CORR_WB, CORR_NB,
RES_INBAND, RES_ADJ, RES_SPUR, RES_SPUR_BIN, RUN_COUNT and STATUS.CLIPPED read
0. hresetn alone leaves every core register as it is.

A core_rst_n that falls during a calibration run, a bridge access to a core
memory, or while the unit that holds the memory is still draining after
either, may leave that unit's memories (u_twiddle, u_bank0/1, u_log, u_acc,
u_cap0/1) with any content (the block specification, section 6.3). Firmware
writes the twiddles again after such a reset. A core_rst_n while the block is
idle leaves the memories as they are.

7. Trial log entry
==================

Each search trial writes one 64-bit entry at its trial number, which counts from
0 at each START_CAL. The span of each search falls to at most 0.618 of itself at
every trial, so a run at the widest ranges takes at most 18 delay trials and 12
bandwidth trials and the log never wraps. The entry's fields are listed below.

========  ==================================================
Bits      Field
========  ==================================================
[63:32]   adjacent-channel power, sum[40:9]
[31]      phase of the search: 0 delay, 1 bandwidth
[27:16]   working tau
[15:8]    working beta
[7:0]     trial number
========  ==================================================

8. Requests that meet
=====================

The outcome of every pair of requests that can meet on one address or resource
is fixed as follows.

=============================================  ==========================================================
Requests                                       Outcome
=============================================  ==========================================================
bridge access against a run, on u_cap0/1,      ERROR at once; the run is not disturbed
u_bank0/1, u_twiddle or u_acc
bridge access against the search, on u_log     the access waits for the next cycle without a log write,
                                               then completes; both orders are legal and the entry that
                                               the search writes is never torn
START_CAL or START_MEASURE during a run        ERROR; the run goes on
COMMIT during a run                            ERROR; the shadows stay as they are
ABORT with no run                              OKAY; nothing happens
rate change during a run (START_CAL or          the run aborts; IRQ_STATUS ABORTED and RATE_ABORT; both
START_MEASURE)                                 stored sets keep their values; the RES registers keep
                                               the last completed trial and RUN_COUNT the spectra and
                                               trials completed before the abort; a START that
                                               meets the flush is taken as the block specification,
                                               section 4.4, gives
rate change outside a run                      the live path is flushed; the stored sets are unchanged;
                                               the new rate's set takes effect; no IRQ_STATUS bit is set;
                                               live inputs are taken on the old clock up to the flush
                                               edge (block specification, section 6.2)
rate changes less than 70 ns apart             each level may be taken or ignored; the mux ends on the
                                               rate that rate_nb selects once it is stable (block
                                               specification, section 6.2)
W1C write and a new event on one IRQ bit       the bit stays set
CLEAR_CLIP and a clamped valid word that       CLIPPED stays set
sets CLIPPED in the same core cycle
CLEAR_CLIP during a run                        OKAY; CLIPPED is cleared and the run goes on
core_rst_n during a bridge transfer            the transfer ends with ERROR within three hclk edges
                                               of the reset (four if the reset falls within a flop's
                                               setup time of an edge), or with OKAY at the next edge
                                               if the core's answer had reached the hclk half, both
                                               counted as the block specification, section 6.3,
                                               gives; a write
                                               answered ERROR may have landed, whole and never in part;
                                               the request is not taken again, and the next transfer
                                               after the resend completes normally
hresetn during a bridge transfer               the AHB side restarts; a request that the core half
                                               takes in the two core cycles after the reset falls is
                                               carried out whole and its answer dropped, and any later
                                               one is dropped with no answer; the last command is not
                                               taken again, so CLIPPED and the shadows keep their values
local register write and the resend after      as section 3 gives
core_rst_n
=============================================  ==========================================================
