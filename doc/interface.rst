.. ===========================================================================
.. interface.rst  PHONOLITE-BTRX ports, registers and bus behaviour
.. ===========================================================================

======================================
PHONOLITE-BTRX Interface Specification
======================================

1 Ports
=======

The block btrx and its 40-tap derivative btrx40 have the same ports, port
timing and register map. At the bus they differ only in the number of
channel-filter coefficient tables (section 4.4). The block has five interfaces. Port names
begin with the interface's prefix.
All data ports are sampled and driven at the rising edge of their clock. The
table lists the ports in the order of the module header.

==============  ===  =====  ========  =========================================================
Port            Dir  Width  Clock     Function
==============  ===  =====  ========  =========================================================
clk_adc         in   1                converter clock, 1,062.5 MHz
rst_adc_n       in   1      async     resets the clk_adc, clk_d2 and clk_d4 domains
adc_i           in   12     clk_adc   in-phase sample, two's complement
adc_q           in   12     clk_adc   quadrature sample, two's complement
adc_valid       in   1      clk_adc   sample valid; a low sample enters the mixer as zero
clk_bt          in   1                modem clock, 128 MHz, asynchronous
rst_bt_n        in   1      async     resets the clk_bt domain
hop_strobe      in   1      clk_bt    hop request, one cycle
hop_channel     in   7      clk_bt    channel number 0 to 78, valid with hop_strobe
mdm_valid       out  1      clk_bt    output sample valid, one cycle per sample
mdm_i           out  16     clk_bt    output in-phase sample
mdm_q           out  16     clk_bt    output quadrature sample
clk_cfg         in   1                AXI4-Lite clock, 531.25 MHz, asynchronous
rst_cfg_n       in   1      async     resets the clk_cfg domain
axi_awvalid     in   1      clk_cfg   write address valid
axi_awready     out  1      clk_cfg   write address ready
axi_awaddr      in   12     clk_cfg   write byte address
axi_wvalid      in   1      clk_cfg   write data valid
axi_wready      out  1      clk_cfg   write data ready
axi_wdata       in   32     clk_cfg   write data
axi_wstrb       in   4      clk_cfg   write byte strobes
axi_bvalid      out  1      clk_cfg   write response valid
axi_bready      in   1      clk_cfg   write response ready
axi_bresp       out  2      clk_cfg   write response
axi_arvalid     in   1      clk_cfg   read address valid
axi_arready     out  1      clk_cfg   read address ready
axi_araddr      in   12     clk_cfg   read byte address
axi_rvalid      out  1      clk_cfg   read data valid
axi_rready      in   1      clk_cfg   read data ready
axi_rdata       out  32     clk_cfg   read data
axi_rresp       out  2      clk_cfg   read response
test_mode       in   1      static    1 in scan shift
scan_en         in   1      static    scan enable
scan_in         in   8      see text  scan chain inputs
scan_out        out  8      see text  scan chain outputs
==============  ===  =====  ========  =========================================================

Chains 0 to 5 shift on clk_adc, chain 6 on clk_cfg and chain 7 on clk_bt.
In functional mode test_mode and scan_en are 0. scan_out is 0 in the RTL and
carries the chains once the flow has stitched them.

1.1 Port timing
---------------

The port budgets are measured from the mean clock arrival at the block's
registers. The table gives them.

==================  ===================  ========================
Ports               Clock                Budget outside the block
==================  ===================  ========================
adc_*               clk_adc              input 425 ps
hop_*               clk_bt               input 3.5 ns
mdm_*               clk_bt               output 3.9 ns
axi_*               clk_cfg              input and output 850 ps
==================  ===================  ========================

2 Converter interface
=====================

One sample is taken at every rising edge of clk_adc. A sample with adc_valid
low is replaced by zero and counted in INVALID_COUNT. The samples are
numbered from the end of a reset as the specification gives (section 3.2).

3 Hop and modem interfaces
==========================

A hop request is hop_strobe high for one clk_bt cycle with hop_channel valid.
Two requests may be outstanding. The new channel's increment reaches the mixer
at most 1 clk_bt + 4.25 clk_d4 cycles after the clk_bt edge at which
hop_strobe is raised, or 1 clk_bt + 5.25 clk_d4 for the second of two queued
requests. These bounds hold when fewer than three hops are in flight, which
holds for any strobe spacing of 32 clk_bt cycles (250 ns) or more
(specification, section 6.3).

Requests take two slots in turn, starting from the first after a reset. A
strobe that finds its slot pending is dropped, which happens with two requests
outstanding or, after a clk_bt reset, with a request that the reset kept. A
strobe with hop_channel above 78 is refused, because the tuning words and
canceller weights of channels 79 to 127 may never have been written. A dropped
or refused strobe takes no slot, starts no tuning table read and changes no
landing. It is counted in HOP_STATUS[23:16], once even when both causes apply.
A strobe while the clk_d4 side is in reset is ignored and is not counted.

Requests outstanding when rst_bt_n is asserted still land. Because rst_bt_n
reaches the capture, the count and the clk_d4 side through synchronizers
(specification, section 3.3), a strobe at the first clk_bt edge after rst_bt_n
is asserted still lands, or is counted if it is dropped or refused, and one
at the second edge may or may not.

mdm_valid is high for one clk_bt cycle with each output sample on mdm_i and
mdm_q. Samples leave in order, none is repeated, and consecutive mdm_valid
pulses are at least one clk_bt cycle apart.

4 Registers
===========

4.1 Bus protocol
----------------

The slave handles one transaction at a time. A write is offered when
axi_awvalid and axi_wvalid are both high. In the next cycle axi_awready and
axi_wready are high together for one cycle, and the handshake completes. A
read is accepted in the same way, one cycle after axi_arvalid is high with no
write offered, so a read offered while only one of axi_awvalid and axi_wvalid
is high is taken. When a write and a read are offered in the same cycle the
write is taken first. The readies are registered, so no path runs from a valid
input to a ready output. The response follows when the access has finished.
Address bits [1:0] are ignored. The responses are given below.

=========  ======  ==============================================================
Response   Code    Cases
=========  ======  ==============================================================
OKAY       00      access performed
SLVERR     10      write with axi_wstrb other than 1111; write to a read-only
                   register; any access to a clk_d4 register while the clk_d4
                   side is in reset; table command refused (sections 4.4 and
                   4.5)
DECERR     11      address not in the map
=========  ======  ==============================================================

DECERR takes precedence over every SLVERR case. A refused access changes
nothing. A read that ends with SLVERR or DECERR returns zero data.

4.2 Register map
----------------

ID and STATUS are in the clk_cfg domain and always answer. All other registers
are in the clk_d4 domain, reset by rst_adc_n, and each access to them crosses
to clk_d4 as one request and acknowledge. The map is listed below.

=======  ==============  ======  ============  ==================================================
Offset   Name            Access  Reset         Content
=======  ==============  ======  ============  ==================================================
0x000    ID              RO      0x42545258    block identifier
0x004    STATUS          RO      see 4.3       clk_cfg view of the core
0x010    CTRL            RW      0x0           bit 0 RUN
0x014    HOP_STATUS      RO      0x0           see 4.3
0x018    LAND_STAMP      RO      0x0           converter sample index L of the last landing
0x01C    INVALID_COUNT   RO      0x0           samples with adc_valid low from sample 0 on, wraps
0x020    BK_POWER        RO      0x0           blocker power P
0x024    BK_OFFSET       RO      0x0           bits [15:0] blocker offset off, two's complement
0x028    BK_THRESH       RW      0x00001000    power threshold for adaptation
0x02C    BK_WINDOW       RW      0x00008000    bits [16:0] largest magnitude of off that allows adaptation
0x030    LMS_STEP        RW      0x6           bits [3:0] step shift LMS_STEP
0x034    FIFO_DROPS      RO      0x0           words dropped at a full FIFO, wraps
0x040    TBL_SEL         RW      0x0           bits [3:0] table select
0x044    TBL_INDEX       RW      0x0           bits [6:0] table word index
0x048    TBL_DATA0       RW      0x0           table word bits [31:0]
0x04C    TBL_DATA1       RW      0x0           table word bits [63:32]
0x050    TBL_CMD         WO      -             1 read table word, 2 write table word
=======  ==============  ======  ============  ==================================================

Unused bits of every register read as zero, among them STATUS[31:2],
HOP_STATUS[31:26] and BK_OFFSET[31:16], which is not sign-extended. Unused
bits of RW registers are ignored on write. TBL_CMD reads as zero. BK_THRESH
and LMS_STEP have lower limits, which the specification gives with the
canceller (section 4.6). BK_POWER, BK_OFFSET, HOP_STATUS, LAND_STAMP,
INVALID_COUNT and FIFO_DROPS are sampled in the clk_d4 cycle in which the read
request is taken.

4.3 Status fields
-----------------

The status registers hold the fields below.

=============  ========  ================================================================
Register       Bits      Field
=============  ========  ================================================================
STATUS         0         CORE_RESET, the clk_d4 side in reset as seen through the notice
STATUS         1         BUSY, an access to a clk_d4 register in progress
HOP_STATUS     6:0       channel of the last landing
HOP_STATUS     7         LOADED, a channel has landed since reset
HOP_STATUS     15:8      landings since reset, wraps
HOP_STATUS     23:16     strobes dropped at a pending slot or refused for a
                         channel above 78 (section 3), wraps
HOP_STATUS     25:24     tag of the last landing
=============  ========  ================================================================

With one transaction at a time, a STATUS read never meets an access in
progress. A read finds BUSY set only while CORE_RESET is set, after an access
that a clk_d4 reset ended, until the clk_d4 side has answered that access's
request.

4.4 Table window
----------------

The tables are reached through an indirect window, because the 4 KB space is
smaller than the tables. Software writes TBL_SEL, TBL_INDEX and, for a write,
TBL_DATA0 and TBL_DATA1, then writes the command to TBL_CMD. The command is one
access of one whole table word, of up to 64 bits, so no access is a
read-modify-write. The write response to TBL_CMD is sent when the table access
has finished; for a read, TBL_DATA0 and TBL_DATA1 then hold the word.

Select 5 + s reaches the coefficients of channel-filter slice s, for s = 0 to
CF_MACS - 1. The block has four slices and the derivative five, so the last
table is at select 8 in btrx and at select 9 in btrx40. The table select
values are listed below.

=======  ================================  =======  =======  ====  ==================================
Select   Table                             btrx     btrx40   Bits  Word
=======  ================================  =======  =======  ====  ==================================
0        tuning table                      0-127    0-127    64    specification, section 5
1-4      weight macro 0 to 3               0-127    0-127    64    specification, section 4.6
5-8      coefficients of slice 0 to 3      0-63     0-63     21    specification, section 4.7
9        coefficients of slice 4           refused  0-63     21    specification, section 4.7
10-15    none                              refused  refused
=======  ================================  =======  =======  ====  ==================================

The btrx and btrx40 columns give the valid indices. A TBL_CMD with a select
past the last slice (9 to 15 in the block, 10 to 15 in the derivative) ends
with SLVERR and changes nothing. TBL_SEL itself takes and returns any value
from 0 to 15. On a read of a 21-bit word, TBL_DATA0 bits [31:21] and
TBL_DATA1 read as zero. On a write, those bits are ignored, and bits [20:18]
are stored and read back like the rest of the word.

ID reads 0x42545258 in both products. Software that must tell them apart can
issue a table read at select 9, with RUN at 0 and TBL_INDEX below 64, which
ends with OKAY only in the derivative.

4.5 Requests that meet
----------------------

The outcome of every case in which two requests meet on one register, table
or macro is fixed as below.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
TBL_CMD while a retune reads the tuning macro or    the access waits until the macro is free, at most 2 clk_d4
lms swaps weights                                   cycles per retune or swap
TBL_CMD on a coefficient table with RUN set         SLVERR, nothing changed
TBL_CMD with TBL_SEL past the last slice (above 8   SLVERR, nothing changed
in btrx, above 9 in btrx40) or with TBL_INDEX
above 63 on a coefficient table
TBL_CMD with a value other than 1 or 2              SLVERR, nothing changed
any clk_d4 register access while the clk_d4 side    SLVERR at once, no request raised
is in reset
clk_d4 side reset while an access waits for it      SLVERR as soon as the reset is seen; the access may or may not
                                                    have been performed
rst_cfg_n while an access is in flight              no response; the access may or may not be performed
write to the weight word of the channel in use      the macro takes the word; the running weights are not
                                                    changed, and the next save of that channel overwrites it
write to the tuning word of a channel in use        the macro takes the word; it takes effect at the next hop
                                                    to that channel
read of a weight word of the channel in use         returns the word saved at the last hop away from it, not
                                                    the running weights
two hops in flight and a table access               the access waits behind each tuning read and swap
                                                    in the order they are issued
write and read offered in the same cycle            the write is taken first
history macros                                      never reachable from the bus
==================================================  ============================================================

4.6 Resets seen at the bus
--------------------------

While rst_cfg_n is asserted the slave holds every ready and valid output low.
With C1 the first clk_cfg rising edge at which rst_cfg_n is high, an offer
present at C37 is taken, with the readies high for C38 (specification, section
3.4). While the clk_d4 side is in reset, STATUS.CORE_RESET is 1 and every
access to a clk_d4 register ends with SLVERR without reaching clk_d4.
CORE_RESET follows the clk_d4 reset through a two-stage synchronizer, so it
rises within three clk_cfg cycles of the clk_d4 reset and falls within three
clk_cfg cycles of its end.

5 Revisions
===========

The releases of this document are listed below.

=======  ======================================================================
Release  Change
=======  ======================================================================
1.1      the document as signed off
1.2      ECO 1, hop strobes for channels 79 to 127 are refused and counted with
         the dropped strobes (sections 3 and 4.3)
1.3      the 40-tap derivative btrx40, whose fifth slice's coefficients are
         at table select 9, so that a table command is refused from select 9
         in btrx and from select 10 in btrx40 (sections 1, 4.4 and 4.5). Hop
         requests outstanding at a clk_bt reset still land, and a strobe
         into a slot that one of them holds is dropped and counted. The hop
         latency bound holds for strobes 32 clk_bt cycles apart or more,
         BK_THRESH and LMS_STEP have lower limits, DECERR takes precedence
         over SLVERR and coefficient bits [20:18] are stored (sections 3, 4.1,
         4.2 and 4.4)
=======  ======================================================================
