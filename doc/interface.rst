Interface
=========

This note gives what is seen at the policer's pins and registers. The balls,
banks and I/O standards of every pin are in the pin plan, the link words in
the link format, and the rules that decide fates and grants in the credit
rules.

Pins
----

=====================  ====  ============  ===================================
Group                  Dir   Standard      Function
=====================  ====  ============  ===================================
osc_100m               in    LVCMOS25      100 MHz board oscillator
reset_n                in    LVCMOS25      board reset, asserted low
porta_rx_clk           in    LVDS          port A forwarded 300 MHz clock
porta_rx_frame         in    LVDS          port A frame lane
porta_rx_data[7:0]     in    LVDS          port A data lanes
porta_tx_clk           out   LVDS          port A egress forwarded clock
porta_tx_frame         out   LVDS          port A egress frame lane
porta_tx_data[7:0]     out   LVDS          port A egress data lanes
portb_*                                    as port A, for port B
rel_clk                in    LVCMOS25      release bus 150 MHz clock
rel_valid              in    LVCMOS25      release bus byte valid
rel_data[7:0]          in    LVCMOS25      release bus data
qspi_sck               in    LVCMOS25      register port clock, at most 15 MHz
qspi_cs_n              in    LVCMOS25      register port select, low active
qspi_io[3:0]           io    LVCMOS25      register port data
sram_clk               out   LVCMOS33      SRAM clock, 150 MHz
sram_addr[18:0]        out   LVCMOS33      SRAM address
sram_dq[35:0]          io    LVCMOS33      SRAM data
sram_ce_n              out   LVCMOS33      SRAM chip enable
sram_we_n              out   LVCMOS33      SRAM write enable
sram_adv_ld_n          out   LVCMOS33      SRAM advance or load
sram_oe_n              out   LVCMOS33      SRAM output enable
sram_cen_n             out   LVCMOS33      SRAM clock enable, held low
sram_zz                out   LVCMOS33      SRAM sleep, held low
sram_mode              out   LVCMOS33      SRAM burst order, held low
=====================  ====  ============  ===================================

Links
-----

Each ingress link carries frames as the link format gives, and each egress
link carries the same packets in the same order with these changes:

- A packet whose fate is forward leaves with the same bytes. Its END has a
  good CRC only if the ingress frame was good.
- A packet whose fate is trim leaves as its 16-byte header, FILLER words for
  the rest of its length, and an END that is good only if the ingress frame
  was good.
- A packet whose fate is drop does not leave.
- Every START carries a grant field. A grant with nothing to ride on leaves
  in a grant-only frame.
- The egress sends a training burst in place of each stripped ingress burst,
  and idles only when it has nothing else to send.

A port that loses its clock or alignment is frozen. An open packet leaves
with a bad END, the port issues no grants, and its ledgers are kept. The
port unfreezes on its own once the receiver has retrained, within 100 us of
the clock's return. The other port is not affected.

Release bus
-----------

A release message is six bytes on consecutive ``rel_valid`` cycles, sampled
on the rising edge of ``rel_clk``. A gap of one or more cycles without
``rel_valid`` ends a message. A message of any other length is dropped and
counted.

=====  =======================================================
Byte   Content
=====  =======================================================
0      bit 7 port (0 A, 1 B), bits 6:4 class, bits 3:0 zero
1-4    cumulative freed bytes of that class, most significant
       byte first, modulo 2^32
5      CRC-8 (polynomial 0x07, initial value 0) of bytes 0 to 4
=====  =======================================================

A message with a bad CRC, nonzero bits 3:0 or a class the product does not
have (4 to 7 in the base product) is dropped and counted. The receiver is
described in the release-bus note.

Register port
-------------

The QSPI register port runs in SPI mode 0 at up to 15 MHz (assumed host
figure). A transfer is an 8-bit command and a 16-bit byte address on IO0,
then 32-bit words nibble-wide on IO3 to IO0, most significant nibble first.
A read (0x0B) has 8 dummy clocks before the data, and a write is 0x32. The
register note gives the transfer rules, the register map, the counters'
two-word read and the pin timing budget, and the counters note lists every
counter.

Requests that meet
------------------

Wherever two requests can reach one sender, set, address or register in the
same cycle, the outcome is fixed as follows.

=================================  ===========================================
Requests                           Outcome
=================================  ===========================================
Two operations on one sender       Applied in stamp order. The younger takes
                                   the older one's result by forwarding.
Two operations on one cache set,   Applied in stamp order. The younger takes
different senders                  the older one's tags and replacement state,
                                   or waits. A victim way stays locked until
                                   its install.
Fetch and write-back of one        The fetch never passes the write-back, and
address                            the ledger stage prefers the write-back
                                   queue's copy to fetched data.
Grant and arrival of one sender    Applied in stamp order. A grant stamped
                                   before the arrival does not see it, and a
                                   grant while the sender's packet is open
                                   resends the current epoch.
Release and grant of one class     Applied in stamp order. A grant sees every
                                   release stamped before it.
Fetches of both ports              Fair arbitration, one cycle. Order between
                                   ports is free, because ports share no rule
                                   state.
QSPI write and counter update      The write (clear) wins, and the update in
                                   the same cycle is lost.
QSPI write of a configuration      Takes effect at the stamp where the port's
register and traffic               event merge applies it, for every event
                                   stamped later. The merge applies it when
                                   the engine and the parser hold no
                                   operation.
=================================  ===========================================

What this release builds
------------------------

Every unit is built. The base product has four traffic classes.
