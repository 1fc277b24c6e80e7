Sounding-PRX interface
======================

Sounding-PRX is seen from outside through four groups of pins: a PIPE 3-style
symbol interface to the USB PHY on the west edge, the same symbol interface to
the fiber SerDes on the east edge, an AHB-Lite register slave on the north
edge, and the scan, clock and reset pins. This document gives everything that
can be observed at those pins and registers, so that a testbench can be
written from it. The structure behind the pins is described in the
Sounding-PRX specification.

Ports
-----

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``usb_rx_data``
     - in
     - 32
     - pcs_clk
     - Received USB symbols, four per word
   * - ``usb_rx_datak``
     - in
     - 4
     - pcs_clk
     - K flag of each received symbol
   * - ``usb_rx_valid``
     - in
     - 1
     - pcs_clk
     - The word carries symbols. A word with 0 is ignored
   * - ``usb_u0``
     - in
     - 1
     - pcs_clk
     - The LTSSM is in U0
   * - ``usb_recovery``
     - in
     - 1
     - pcs_clk
     - The LTSSM is in Recovery
   * - ``usb_tx_data``
     - out
     - 32
     - pcs_clk
     - Transmitted USB symbols, one word every cycle
   * - ``usb_tx_datak``
     - out
     - 4
     - pcs_clk
     - K flag of each transmitted symbol
   * - ``usb_recovery_req``
     - out
     - 1
     - pcs_clk
     - Asks the LTSSM for Recovery after a core or pcs reset or a link fault
   * - ``fib_rx_data``
     - in
     - 32
     - pcs_clk
     - Received fiber symbols
   * - ``fib_rx_datak``
     - in
     - 4
     - pcs_clk
     - K flag of each received fiber symbol
   * - ``fib_rx_valid``
     - in
     - 1
     - pcs_clk
     - The word carries symbols
   * - ``fib_link_up``
     - in
     - 1
     - pcs_clk
     - The SerDes has word lock on the fiber
   * - ``fib_tx_data``
     - out
     - 32
     - pcs_clk
     - Transmitted fiber symbols, one word every cycle
   * - ``fib_tx_datak``
     - out
     - 4
     - pcs_clk
     - K flag of each transmitted fiber symbol
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 52
     - core_clk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 34
     - core_clk
     - AHB-Lite slave outputs
   * - ``scan_mode``, ``scan_en``
     - in
     - 2
     - shift
     - Scan test mode and shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 16
     - shift
     - Eight scan chains
   * - ``core_clk``, ``pcs_clk``
     - in
     - 2
     -
     - Core clock (115 MHz) and lane clock (125 MHz)
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Core reset, asserted asynchronously, released synchronously
   * - ``pcs_rst_n``
     - in
     - 1
     - async
     - Lane reset

.. list-table:: Port timing
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``usb_*``, ``fib_*``
     - 3.2 ns
     - 3.2 ns
     - pcs_clk
   * - ``ahb_*``, ``core_rst_n`` release
     - 4.8 ns
     - 4.3 ns
     - core_clk

Every symbol port is registered right at its pin. No path runs from an input
pin to an output pin. ``ahb_hreadyout`` is always 1 and ``ahb_hresp`` always
0 (OKAY), in reset too.

``scan_out`` is defined only in shift mode. While ``scan_en`` is 0 its value is
undefined, and a testbench must ignore it. The RTL ties it low so that the RTL,
the netlist and the abstract views have the same pins, but in the netlist the
chains are stitched and each ``scan_out`` follows the last flop of its chain.

Symbol interfaces
-----------------

Both symbol interfaces carry 32-bit words of four 8-bit symbols on pcs_clk.
Symbol 0 is bits [7:0] and is first in time, and ``datak[i]`` marks symbol
``i`` as a K symbol. A received word with ``valid`` low carries nothing and is
ignored. The transmit ports send a word in every cycle and have no valid.

.. list-table:: K symbols
   :header-rows: 1
   :widths: 20 20 20 40

   * - Name
     - Code
     - Value
     - Use
   * - SKP
     - K28.1
     - 0x3C
     - USB skip ordered set
   * - SDP
     - K28.2
     - 0x5C
     - USB payload start
   * - EDB
     - K28.3
     - 0x7C
     - USB payload abort, fiber frame abort
   * - COM
     - K28.5
     - 0xBC
     - Fiber idle
   * - SHP
     - K27.7
     - 0xFB
     - USB header start, fiber frame start
   * - END
     - K29.7
     - 0xFD
     - USB payload end, fiber frame end
   * - SLC
     - K30.7
     - 0xFE
     - USB link command start
   * - EPF
     - K23.7
     - 0xF7
     - USB framing end

USB link
--------

The USB side is a USB 3 Gen 1 link layer in U0. Link training and power states
belong to the neighboring LTSSM, so the block sees only U0 (``usb_u0``) and
Recovery (``usb_recovery``). Power management link commands are ignored.

Scrambling
~~~~~~~~~~

Both directions scramble with the LFSR x^16 + x^5 + x^4 + x^3 + 1 in Galois
form, seeded with 0xFFFF in the cycle in which ``usb_u0`` rises, so the first
received word with ``usb_u0`` high is the first scrambled word. At the
transmit port, which is registered, the first word scrambled from the seed is
at ``usb_tx_data`` two pcs_clk cycles after the first cycle in which
``usb_u0`` is high at the pin. For each data bit,
least significant bit first, the scramble bit is ``lfsr[15]``. The LFSR then
steps: it shifts left by one, and if the old ``lfsr[15]`` was 1 the result is
XORed with 0x0039. This is the PCIe Gen1 scrambler.

Data symbols are scrambled. K symbols are sent as they are but still advance
the LFSR by 8 steps. SKP symbols neither are scrambled nor advance it. SKP
ordered sets arrive only as whole words of four SKP symbols, because the PHY's
elastic buffer adds and removes whole words, so the LFSR advances by 32 steps
or not at all in one word. Logical idle is the data symbol 0x00, scrambled.

Packets
~~~~~~~

A received packet may start on any symbol lane. The transmitter starts every
packet on lane 0 and sends a payload right after its DPH, with no word between
them. The symbols that follow a payload's last EPF in the same word are
logical idle. Multi-byte fields, the link control and link command words
among them, are sent low byte first.

.. list-table:: USB packets
   :header-rows: 1
   :widths: 20 80

   * - Packet
     - Symbols
   * - Header packet
     - SHP SHP SHP EPF, header DW0, DW1, DW2 (12 bytes), CRC-16 over the
       12 header bytes (2 bytes), link control word (2 bytes). 20 symbols.
   * - Data payload
     - SDP SDP SDP EPF, DataLength bytes (0 to 1,024), CRC-32 over the data
       (4 bytes), END END END EPF. Sent only right after a data packet
       header (DPH).
   * - Aborted payload
     - SDP SDP SDP EPF, data bytes, EDB EDB EDB EPF, with no CRC
   * - Link command
     - SLC SLC SLC EPF, then the link command word twice (2 + 2 bytes)

The link control word has the header sequence number in bits [2:0], the
Delayed bit in bit 9 (see Delayed bit), zero in bits [8:3] and bit 10, and the
CRC-5 of bits [10:0] in bits [15:11]. A link command word has the command in
bits [10:0] and its CRC-5 in bits [15:11]. In both, the field holds the CRC-5
remainder bit-reversed, so bit 4 of the remainder is bit 11 of the word and
bit 0 is bit 15. For example, LGOOD_7 is the word 0x6807, LCRD_A is 0xA080,
and the link control word of header 1 is 0xE801.

A received link command is taken if either of its two copies has a good CRC-5
and no K symbol. The first good copy is used. A link command with no good copy
is dropped and counted in ``USB_CRC_ERRORS``.

.. list-table:: Link commands
   :header-rows: 1
   :widths: 25 25 50

   * - Command
     - Code
     - Meaning
   * - LGOOD_n
     - 0x000 + n
     - Header n (0 to 7) received good
   * - LCRD_x
     - 0x080 + x
     - Header buffer credit, x = 0 to 3 for A to D
   * - LRTY
     - 0x100
     - Resent headers follow
   * - LBAD
     - 0x180
     - Header received bad

Other codes, such as the power management commands, are ignored and not
counted.

.. list-table:: Check codes
   :header-rows: 1
   :widths: 14 26 14 46

   * - Code
     - Polynomial
     - Initial
     - Notes
   * - CRC-5
     - x^5 + x^2 + 1 (0x05)
     - 0x1F
     - Inverted, over 11 bits, least significant bit first. The field is
       the remainder bit-reversed (see Packets).
   * - CRC-16
     - 0x100B
     - 0xFFFF
     - Inverted, data bits least significant bit first. The field is the
       remainder bit-reversed, sent low byte first, so bit 15 of the
       remainder is bit 0 of the first byte. A DPH with DW0 0x04000008, DW1
       0x00088000 and DW2 0 carries 0x7FAF.
   * - CRC-32
     - 0x04C11DB7, reflected
     - 0xFFFFFFFF
     - Inverted, as Ethernet, appended low byte first

Link rules
~~~~~~~~~~

Each side numbers its header packets 0 to 7. The receiver answers every good
header, in order, with LGOOD_n carrying its sequence number, and with one
LCRD_x once its header buffer has room again, x rotating A, B, C, D. A header
with a bad CRC-16, a bad CRC-5, a K symbol among its 16 bytes or an unexpected
sequence number is answered with LBAD and dropped, and the following headers
are dropped too until the partner has sent LRTY and resent the expected one.
The answers leave in the order of the headers that they answer, so an LBAD
goes out only after the LGOODs of every good header before it.

The block sends one LCRD after each LGOOD, and holds it back while it has too
little room for the headers that the partner may still send. That is the case
while the proxy's forwarding queue is not empty, while its answer queue is
short of room (see Queues and LCRD), and while 112 or more fiber frames are
unacknowledged.

The transmitter keeps up to four sent headers in its retry buffer until their
LGOOD arrives. It sends a header only with a credit. It starts with none and
gains one for each LCRD received, which must arrive in the order A, B, C, D.
On LBAD it sends LRTY and resends every unacknowledged header in order, with
the Delayed bit set in those that it had sent before (see Delayed bit). A
resent DPH is followed by its payload again, read anew from the packet buffer,
so the payload's slot is never freed before the DPH's LGOOD has arrived (see
f2u headers). A zero-length DPH reads nothing. LBAD is the only cause of a
resend. An LGOOD or LCRD that is missing or out of order leads to a Recovery
request instead (see Link timers and faults).

A received payload ends good only if it ends with DPPEND, its length is
DataLength plus the four CRC bytes, and its CRC-32 is good. It ends bad when
it ends with DPPABORT or with any other K symbol, is cut by Recovery or by
``usb_u0`` falling, runs past 1,028 bytes, or is broken off by a new start
ordered set. A good DPH that is followed by a header packet or a link command
instead of its payload ends that payload bad at once. A payload without a good
DPH right before it is dropped and not counted.

A packet cut short by Recovery or by ``usb_u0`` falling is dropped, and a cut
payload counts as aborted. What happens to sequence numbers, credits and the
retry buffer when ``usb_u0`` rises again is given in Link restart.

The transmitter never sends a SKP word inside a packet. It sends one at the
first packet boundary once 152 words have passed since the last, and one right
before every data packet (a DPH and its payload) unless one went out in the
cycle before. A data packet waits at the head of the lane, with that SKP word
first and logical idle after it, until the crossing FIFO behind it is full
(eight 64-bit entries) or for 20 cycles, whichever comes first, so that its
payload leaves without gaps. The core fills the FIFO faster than the lane
empties it, so a full FIFO needs no further wait, and a data packet too short
to fill it waits the whole 20 cycles. The longest run without a SKP word is
therefore 284 words. It comes when a data packet with a 1,024-byte payload
(264 words) reaches the head right after a SKP word and waits the whole 20
cycles. The transmitter sends logical idle while ``usb_u0`` is low and while
``usb_recovery`` is high. The link stays in U0 while the core is in reset, so
the transmitter then cuts the packet that it is sending and goes on with
logical idle and SKP words by these rules.

``usb_recovery_req`` asks the LTSSM for Recovery after either reset, and
after a link fault, which is a fault in the partner's advertisement (see Link
restart) or one of the faults in Link timers and faults. After a pcs reset it
is asserted from the first cycle after the lane's reset synchronizer
releases. After a core reset it is asserted only once the reset has ended,
about one core cycle and three pcs cycles after ``core_rst_n`` rises. The core
reset holds back only the core's own request, so when both resets are
applied and the pcs reset ends first, the pcs reset's request is asserted
while the core is still in reset. After a link fault it is asserted within the
bound that Link timers and faults gives for it. It falls at the second
pcs_clk edge after ``usb_recovery`` is high at the pin and stays low until the
next reset or link fault. A pcs reset loses the descrambler's state, so the
link can only go on after Recovery has reseeded both scramblers.

A request after a core reset or a link fault is asserted only while
``usb_u0`` is high and ``usb_recovery`` low at the pins, and it falls at the
second pcs_clk edge after ``usb_u0`` is low. A core reset's request that
finds ``usb_u0`` low waits for it to rise. A link fault's request is withdrawn
when the link leaves U0 before the request has been answered, because the
restart at the next rise of ``usb_u0`` clears the fault. A request that is on
its way when the LTSSM starts Recovery or leaves U0 of its own accord
therefore never reaches the pins after the next rise, provided the link stays
out of U0 for at least 16 pcs_clk cycles, which every Recovery and every
Polling does. A link fault found while ``usb_recovery`` is high asks for
nothing.

The block answers a header from the partner with its LGOOD_n at most 320
pcs_clk cycles after the header's last symbol is at ``usb_rx_data``, counted
to the LGOOD's first symbol at ``usb_tx_data``. The transmitter takes a data
packet only once the crossing FIFO holds nothing but link commands, so every
data packet and header packet before it has entered the lane, and at most one
data packet lies ahead of a link command. The worst case is a header that
arrives as the transmitter takes a data packet with a 1,024-byte payload. The
LGOOD then waits for that packet's start of at most 20 cycles and its 264
words, for up to three LGOODs of earlier headers, which may go out before or
after the data packet, and for one SKP word, and the receive and transmit
paths add about 25 cycles. Each SKP or invalid word that follows the header
at ``usb_rx_data`` adds a cycle. This leaves the partner more than 0.4 us of
its PENDING_HP_TIMER. An LCRD follows within the same bound while the rule for
holding it back (see above) lets it go, and has no bound while the rule holds
it.

Link restart
~~~~~~~~~~~~

The restart follows the USB 3 specification, chapter Link Layer, section
Header Packet Flow Control and Error Recovery, whose initialization rules give
the header sequence number advertisement and the Rx header buffer credit
advertisement. Each side has a transmit header sequence number (the number of
its next new header), a receive header sequence number (the number it
expects next) and its retry buffer. A restart happens at every rise of
``usb_u0``, and there are two kinds.

* The end of Recovery. The rise is the end of Recovery when ``usb_recovery``
  was high at the pin in the cycle before it. The pcs cycle before the lane's
  first cycle out of a pcs reset counts as a cycle with ``usb_recovery``
  high, because the block has asked for Recovery. Both sides keep their
  sequence numbers and their retry buffers.
* Link initialization, which is every other rise, as when the LTSSM enters
  U0 from Polling. Both sequence numbers of both sides go to 0.
  The block empties its retry buffer, and its headers in it are lost. Each
  is released as an LGOOD would release it, so a DPH frees its payload slot.

Each rise counts however briefly ``usb_u0`` stays high. A link
initialization that the LTSSM ends with Recovery after a single pcs_clk cycle
of U0 still starts both sequence numbers at 0, so the end of that Recovery
restarts from 0.

A core reset sets the block's sequence numbers to 0 and empties its retry
buffer, as a link initialization does, so the link goes on in order after it
only if the partner restarts at 0 as well, which a USB 3 partner does at a link
initialization and not after Recovery. A pcs reset keeps them, so the
Recovery that follows it goes on where the link stopped.

After the rise both sides go through the same steps.

1. Header sequence number advertisement. The first link command that the
   block sends is LGOOD_n, with n its receive header sequence number minus 1
   (modulo 8). It is therefore LGOOD_7 at a link initialization. No header
   and no other link command goes out before it. Only SKP words and logical
   idle may come first.
2. The block waits for the partner's advertisement, which is the first LGOOD
   that it receives after the rise. LCRD, LRTY and LBAD received before it are
   ignored. A header before it, like any header sent without a credit, is
   outside this specification.
3. The block checks the advertisement against its retry window. Let the
   retry buffer hold k headers (0 to 4) numbered s to s + k - 1 and the
   transmit header sequence number be s + k (modulo 8). The window is the
   k + 1 numbers s - 1 to s + k - 1. At a link initialization k is 0 and s
   is 0, so only LGOOD_7 is in the window. For LGOOD_m in the window the block
   releases the headers numbered s to m as acknowledged (none when m is
   s - 1), which frees the payload slot of a DPH among them.
4. Rx header buffer credit advertisement. Once it has sent its own
   advertisement and taken the partner's, the block owes the partner four
   LCRDs, and one more for each header that it takes from then on. It sends
   them in the rotation LCRD_A, LCRD_B, LCRD_C, LCRD_D, starting with LCRD_A,
   each as soon as the rule for holding back an LCRD (see Link rules) allows
   it.
5. Resend. The partner's credits start at zero and its LCRDs must again start
   with LCRD_A. With each credit the block resends the headers left in its
   retry buffer, oldest first and with their original sequence numbers, and a
   resent DPH is followed by its payload read anew. Those that it had sent
   before carry the Delayed bit (see Delayed bit). No LRTY goes before them.
   New headers follow with the next numbers.

Everything else about the exchange before the rise is dropped at the restart.
The partner's unused credits, LGOODs and LCRDs that the block had still to
send, an LRTY that it had still to send, the wait for LRTY after an LBAD on
either side, and a link fault are all cleared, and both link timers start
again from the rise (see Link timers and faults). The credit
advertisement replaces the LCRDs that were held back. The advertisement
replaces the LGOODs that were not sent, so a header that the block took
before Recovery but had not yet answered is acknowledged by it, and the
partner will not resend it.

A header or payload that Recovery cuts is dropped at the receiver, and a cut
payload ends bad and counts as aborted. The receiver has not taken a cut
header, so the advertisement does not cover it, and its sender resends it
after the restart. A DPH that arrived whole but whose payload Recovery cut was
taken, so the advertisement covers it, and the DPH is not resent. The payload
is then lost at the link layer, and the transaction layer recovers it as it
does any payload that ends bad (a TP ACK with Retry = 1).

A header that reached the block's pins whole before ``usb_recovery`` rose
may still be in the receive pipeline when Recovery begins. Whether the block
takes it (it is checked, forwarded and covered by the advertisement) or drops
it (it is not forwarded, the advertisement does not cover it, and the partner
resends it) is free. Either way it reaches the proxy exactly once.

The partner's advertisement is at fault when it names a number outside the
window, or when PENDING_HP_TIMER expires before it has arrived. Like every
link fault, this stops the block's transmitter and asks for Recovery, after
which the restart begins again (see Link timers and faults). The block keeps
its sequence numbers and its retry buffer, so neither side can drop a header
that the other has not taken, and a header is neither lost nor delivered
twice.

For example, suppose the block has sent headers 3, 4 and 5 and the partner
has taken 3 and 4, but LGOOD_4 was lost on the wire, and Recovery then
begins. The block's retry buffer holds 4 and 5, so its window is 3 to 5.
The partner advertises LGOOD_4, and the block releases header 4 and, once it
has a credit, resends header 5 under number 5. Its next new header is 6.

Port configuration
~~~~~~~~~~~~~~~~~~

After each link initialization the block takes part in the port
configuration of the USB 3 specification (chapter Protocol Layer, section
Link Management Packets). At the host side it is the host's link partner and
so an upstream port, and at the device side it is the downstream port. The
block numbers and credits every header on its link, so no neighbouring block
can send these LMPs. It sends them as headers of its own, through its retry
buffer, and an LMP that is due enters the retry buffer ahead of any header
from the proxy and of a pending ITP.

.. list-table:: LMPs that the block sends
   :header-rows: 1
   :widths: 22 16 30 32

   * - LMP
     - ``ROLE``
     - Sent
     - DW0, DW1 (DW2 is 0)
   * - Port Capability
     - 0 and 1
     - Once after each link initialization
     - 0x0000_0280 (SubType 4, Link Speed 5 Gbps). 0x0002_0004 with
       ``ROLE`` 0 (upstream port, four header buffers, Tiebreaker 0),
       0x0001_0004 with ``ROLE`` 1 (downstream port)
   * - Port Configuration
     - 1
     - After the partner's Port Capability
     - 0x0000_02A0 (SubType 5, Link Speed 5 Gbps), 0
   * - Port Configuration Response
     - 0
     - After the partner's Port Configuration
     - 0x0000_02C0 (SubType 6, Response Code accepted), 0

Each LMP waits, like any header, for the advertisements and a credit (see
Link restart). The Port Capability therefore leaves well inside
tPortConfiguration (20 us, 2,500 pcs_clk cycles) of the link
initialization, and an answer leaves as soon as a credit allows once the
LMP that asks for it has been taken. With the testbench's partner, for
example, the Port Capability reaches the partner about 100 cycles after the
rise of ``usb_u0``, the Port Configuration about 115 cycles after it and the
Response about 130. An LMP is resent after LBAD and kept through Recovery
like any header. A link initialization drops an LMP that is still in the
retry buffer and starts the exchange again. The fields follow ``ROLE`` as it
is when the LMP enters the retry buffer, so ``ROLE`` must be set before the
link initialization.

Received LMPs are consumed, counted in ``USB_HEADERS_RX`` and never forwarded
(see u2f headers). The block reads only their SubType. A Port Capability at
the device side and a Port Configuration at the host side bring the answer
above, and if a second one arrives before the answer has entered the retry
buffer, the one answer serves both. Every other LMP is ignored. The block
does not time the partner's Port Capability, because leaving SuperSpeed when
it does not come belongs to the LTSSM.

Link timers and faults
~~~~~~~~~~~~~~~~~~~~~~

The USB 3 specification, chapter Link Layer, gives the transmitter two timers
in section Header Packet Flow Control and Error Recovery, and sends the port
to Recovery when either expires or when an LGOOD or LCRD arrives out of order
(section Link Error Rules/Recovery). The block follows these rules. It can't
start Recovery itself, so it asserts ``usb_recovery_req`` and the LTSSM
starts it.

Times are taken at the pins and counted in pcs_clk cycles. A header is sent
in the cycle in which its last symbol (the high byte of its link control
word) is at ``usb_tx_data``. An LGOOD or LCRD arrives in the cycle in which
its last symbol is at ``usb_rx_data`` with ``usb_rx_valid`` high, provided
the next word is valid and not a SKP word. Each SKP or invalid word in
between moves the arrival one cycle later. A header is outstanding from the
cycle in which it is sent until the LGOOD that acknowledges it arrives.

.. list-table:: Link timers
   :header-rows: 1
   :widths: 18 14 68

   * - Timer
     - Value
     - Runs
   * - PENDING_HP_TIMER
     - 375 cycles (3 us)
     - From each rise of ``usb_u0`` until the partner's advertisement
       arrives. After that, it starts when a header is sent while the timer
       is stopped. It restarts when an LGOOD in order arrives and a header is
       still outstanding, and it stops when an LGOOD in order leaves none
       outstanding. An LBAD stops it, and it starts again when the first
       header resent after the LRTY is sent.
   * - CREDIT_HP_TIMER
     - 625,000 cycles (5 ms)
     - While the block holds fewer than four credits. It starts at each rise
       of ``usb_u0``, since the block then holds none until the partner's
       credit advertisement, and when a new header is sent with four credits
       in hand. It restarts when an LCRD in order arrives and the block still
       holds fewer than four, and it stops when an LCRD brings it to four.

A header sent while PENDING_HP_TIMER runs does not restart it, so the timer
measures the wait for the oldest outstanding header's LGOOD, from that
header's sending or from the last LGOOD, whichever came later. A header
resent after LRTY uses the credit of its first sending and leaves
CREDIT_HP_TIMER as it is. One left in the retry buffer at a restart takes a
new credit like a new header (see Link restart).

An LGOOD_n is in order when a header is outstanding and n is the header
sequence number of the oldest outstanding header. An LCRD_x is in order when
x is the next letter of the rotation A, B, C, D, which starts again at A at
each rise of ``usb_u0``, and the block holds fewer than four credits. Every
other LGOOD or LCRD that arrives after the partner's advertisement is out of
order: a repeat of one already taken, one that skips a number or a letter
because the one before it was lost, an LGOOD with no header outstanding, and
an LCRD that would give a fifth credit. The first LGOOD after a rise is the
advertisement, and LCRDs before it are ignored, as Link restart gives. An
LGOOD for a header that the block has taken from its retry buffer but not yet
sent may be taken as in order. A USB 3 partner never sends one.

The link faults are a timer that expires, an LGOOD or LCRD out of order, and
the advertisement faults of Link restart. At a link fault the block asserts
``usb_recovery_req`` and stops its transmitter. It starts no further header
or link command, so words already on their way to the pins still leave, and
it takes no further LGOOD, LCRD or LBAD. Both timers stop. It keeps its
header sequence numbers and its retry buffer, and its receiver goes on
checking and taking headers, which the advertisement after the Recovery
acknowledges. Everything goes on at the next rise of ``usb_u0`` as Link
restart gives.

.. list-table:: Recovery request after a link fault
   :header-rows: 1
   :widths: 44 56

   * - Fault
     - ``usb_recovery_req`` asserted
   * - PENDING_HP_TIMER or CREDIT_HP_TIMER expires, including the wait for
       the partner's advertisement
     - Not before the timer expires, and at most 160 cycles after it
   * - LGOOD or LCRD out of order, or an advertisement outside the window
     - At most 32 cycles after it arrives

An LGOOD or LCRD in order that arrives no later than the cycle in which its
timer expires always counts, and the block asks for nothing. One that arrives
after that and before ``usb_recovery_req`` rises may count or not. The two
bounds keep the port within the USB 3 link layer test specification. Its
PENDING_HP_TIMER tests allow about 5 us from the header to Recovery, where
the block asks within 4.3 us, and it expects Recovery within 500 ns of an
LGOOD or LCRD out of order, of which the block takes 256 ns and leaves the
rest to the LTSSM.

Both timers stop when the link leaves U0, at Recovery or when ``usb_u0``
falls, and start again at the next rise, which is the end of Recovery or a
link initialization. A core reset clears them with the rest of the link
layer, which starts again only at a rise of ``usb_u0`` (see Resets). A pcs
reset takes the link out of U0 as the core sees it, so they stop, and they
start again when the Recovery that follows it ends.

The timers are counted in the core clock domain, in steps of four pcs_clk
cycles. A three-bit counter on pcs_clk in the transmitter gives a level that
changes every four cycles, a two-flop synchronizer brings it to the core, and
each change is a step. A timer's length in pcs_clk cycles therefore holds
whatever the frequencies of the two clocks, as long as core_clk samples each
32 ns level at least twice, which holds above about 70 MHz. The core starts
PENDING_HP_TIMER when it takes a header from its retry buffer. That can be up
to about 50 cycles before the header is sent, because a data packet start of
up to 20 cycles and 23 words may lie in the lane ahead of the header's last
symbol. The core sees an LGOOD or LCRD about 12 cycles after it arrives.
Each timer is therefore counted longer than its value, PENDING_HP_TIMER as 127
steps (503 to 509 cycles) and CREDIT_HP_TIMER as 156,283 steps (625,127 to
625,133 cycles), so that neither expires early. The bound of 160 cycles
covers that margin, the step and the way of the request to the pin.

For example, the block sends headers 2 and 3, and the partner takes both,
but LGOOD_2 is lost on the wire. LGOOD_3 then arrives while header 2 is the
oldest outstanding, so it is out of order, and ``usb_recovery_req`` rises at
most 32 cycles later. After the Recovery the partner advertises LGOOD_3,
which releases both headers, and nothing is resent. Had header 3 not been
sent, PENDING_HP_TIMER would have expired 375 cycles after header 2 was
sent, and the same Recovery would have followed within 160 more cycles.

Delayed bit
~~~~~~~~~~~

From release 1.2 on, the block sets the Delayed bit of the link control word
(chapter Link Layer, section Link Control Word) in every header that it
resends, and in the base revision also in every ITP. Releases 1.0 and 1.1
sent it as 0 in every header. The CRC-5 is taken over bits [10:0] as they are
sent, bit 9 included, as for every link control word (see Packets). Hub Depth
and the Deferred bit stay 0.

For this rule a header has been sent once the transmitter has taken it from
the retry buffer to send it. That is before its first symbol is at
``usb_tx_data``, and so before the cycle in which Link timers and faults
counts it as sent. Apart from the ITPs of the base revision, a header has the
bit clear the first time that it is sent and set in every later transmission
under the same sequence number, until its LGOOD or the partner's advertisement
releases it. This covers both causes of a resend:

* After LRTY the block resends its unacknowledged headers oldest first. Those
  that it had sent before the LBAD carry the bit. Headers behind them that
  were waiting in the retry buffer unsent go out for the first time and carry
  0.
* After the end of Recovery the headers left in the retry buffer go out with
  fresh credits like new headers (see Link restart, step 5), but only those
  that the block had sent before, at any time since they entered the retry
  buffer, carry the bit. A header that waited in the retry buffer through
  one or more Recoveries without having been sent carries 0.

A link initialization and a core reset empty the retry buffer, so no header
is resent after them.

We set the bit only where a header is resent, because the specification asks
for it there, while for a header that was only held up it asks for it from a
hub and leaves it to a host or device. The bit matters only in an ITP, whose
delta no longer fits a later start, and the ITP rules below already cover
every ITP whose delta is wrong. In the final revision no header waits unsent
in the retry buffer, because a new header is taken into it only in the cycle
in which the transmitter starts to send it. Every header left there after
the advertisement has therefore been sent and carries the bit.

The moment at which a header counts as sent lies ahead of the pins, because
the transmitter can't tell which words the lane has sent. While the link is
out of U0 the lane drops the words that it holds, so a header that the
transmitter took shortly before Recovery may never have reached
``usb_tx_data``. It still carries the bit when it goes after the restart,
although the partner sees it for the first time. Every header that the
transmitter took before an LRTY leaves whole ahead of the LRTY, so after LRTY
the bit is set in exactly those headers that have been at ``usb_tx_data``
before.

In the base revision every header of Type ITP (0x0C in DW0[4:0]) carries the
bit, the first time too. The base revision generates no ITP, so every ITP
that its USB transmitter sends has crossed the fiber with the host's delta,
which the fiber's delay has made wrong, and the bit tells the device to
ignore that delta. In the final revision the device side stamps each ITP at
its start cycle, a resend included (see Isochronous Timestamp Packets), so an
ITP carries the bit only when it is resent, like any other header. The
device then ignores a delta that is right.

Setting bit 9 adds 0x0A to the CRC-5 field by exclusive OR, whatever the
sequence number, which flips bits 12 and 14 of the word. For example, header 5
goes out first with the link control word 0xD005, and resent as 0x8205.

A partner checks the CRC-5 over bits [10:0] as received, so a resent header
passes that check as its first copy did. The copies differ only in the link
control word, and a stamped ITP of the final revision also in DW0 and the
CRC-16. The bit never reaches the far unit. Frames carry DW0 to DW2, and each
unit builds the link control word for its own USB link by this rule, so the
far unit sets the bit in its own resends and, in the base revision, in every
ITP that it delivers from the fiber. The block's receiver checks a received
header's sequence number and CRC-5 over all 11 bits and ignores the bit, so a
partner's resent header is taken like any other.

Header fields
~~~~~~~~~~~~~

Headers are three 32-bit words, DW0 to DW2, and every field sits where the
USB 3 specification puts it (chapter Protocol Layer). DW0 is sent first and
each word low byte first, so bit n of DWk is bit 32k + n of the 96-bit header
that the units pass around. The CRC-16 and the link control word that follow
DW2 on the USB link belong to the link layer (see Packets).

The block reads only the fields that it needs to find a header's endpoint
context, to answer it and to size its payload. A header that it forwards
across the fiber, and an f2u header that it delivers with no local answer,
keeps all 96 bits as they arrived, reserved bits included. The headers that
the block builds itself are its answers to the local side and the TPs and
DPHs that it rebuilds from a context or a parking entry. Their fields are set
as the table gives, and every other bit is 0.

In the table, "read" means that the block acts on the field, "passed" that it
carries the field unchanged in every header that it forwards or delivers as
it is, and "written" gives the value in the headers that it builds. All
references are to the USB 3 specification, chapter Protocol Layer.

.. list-table:: Header fields
   :header-rows: 1
   :widths: 14 16 11 35 24

   * - Header
     - Field
     - Bits
     - Block
     - Specification
   * - Every header
     - Type
     - DW0[4:0]
     - Read: LMP 0x00, TP 0x04, DPH 0x08, ITP 0x0C. Written: TP or DPH
     - Section Packet Types, table Type Field Description
   * - TP, DPH
     - Route String
     - DW0[24:5]
     - Passed. Written 0
     - Section Transaction Packet (TP), figure ACK Transaction Packet
   * - TP, DPH
     - Device Address (DevAddr)
     - DW0[31:25]
     - Read as part of the context key. Written from the context
     - Figure ACK Transaction Packet
   * - TP
     - SubType
     - DW1[3:0]
     - Read: ACK 1, NRDY 2, ERDY 3, STATUS 4, STALL 5, DEV_NOTIFICATION 6,
       PING 7, PING_RESPONSE 8. Written: ACK, NRDY, ERDY or STALL
     - Figure ACK Transaction Packet
   * - TP, DPH
     - Direction (Dir)
     - DW1[7]
     - Read as part of the context key, 1 for IN (device to host). Written
       from the context
     - Figures ACK Transaction Packet, Example Data Packet
   * - TP, DPH
     - Endpoint Number (EpNum)
     - DW1[11:8]
     - Read as part of the context key. Written from the context
     - Figures ACK Transaction Packet, Example Data Packet
   * - TP ACK
     - Retry (Rty)
     - DW1[6]
     - Kept by a TP that waits. Written 1 when the ACK asks for a resend
     - Figure ACK Transaction Packet
   * - TP ACK
     - Host Error (HE)
     - DW1[15]
     - Passed. Written 0
     - Figure ACK Transaction Packet
   * - TP ACK
     - Number of Packets (NumP)
     - DW1[20:16]
     - Kept by a TP that waits. Written 1, or 0 in the device-side ACK that
       asks for no prefetch (see u2f headers)
     - Figure ACK Transaction Packet
   * - TP ACK
     - Sequence Number (SeqNum)
     - DW1[25:21]
     - Read. Written as the proxy's rules give
     - Figure ACK Transaction Packet
   * - TP ACK, ERDY
     - Stream ID
     - DW2[15:0]
     - Passed. Written 0
     - Figures ACK Transaction Packet, ERDY Transaction Packet
   * - TP ACK, DPH
     - Packets Pending (PP)
     - DW2[27]
     - Passed. Written 0
     - Figures ACK Transaction Packet, Example Data Packet
   * - TP NRDY
     - SubType, Dir and EpNum only
     - DW1
     - Written with those three fields
     - Figure NRDY Transaction Packet
   * - TP ERDY
     - NumP
     - DW1[20:16]
     - Kept by a TP that waits. Written 1
     - Figure ERDY Transaction Packet
   * - TP STATUS, STALL
     - SubType, Dir and EpNum only
     - DW1
     - STATUS passed. STALL written with those three fields
     - Figures STATUS Transaction Packet, STALL Transaction Packet
   * - TP DEV_NOTIFICATION
     - Notification Type and its data
     - DW1[31:4], DW2
     - Passed. Never waits behind data, because its DW1[11:8] names no
       endpoint
     - Figure Device Notification Transaction Packet
   * - TP PING, PING_RESPONSE
     - SubType, Dir and EpNum
     - DW1
     - Passed. DW1[7] and DW1[11:8] are read as for any TP that may wait
     - Figures PING Transaction Packet, PING_RESPONSE Transaction Packet
   * - DPH
     - SeqNum
     - DW1[4:0]
     - Read. Written from the queued packet
     - Section Data Packet (DP), figure Example Data Packet
   * - DPH
     - End of Burst or Last Packet Flag (EOB/LPF)
     - DW1[6]
     - Passed. Kept with a packet from the fiber and written as its DATA
       frame brought it, so the last packet of a service interval keeps
       its LPF
     - Figure Example Data Packet
   * - DPH
     - Setup
     - DW1[15]
     - Read. Kept with a packet from the fiber and written as its DATA
       frame brought it, so a SETUP reaches the device as a SETUP
     - Figure Example Data Packet
   * - DPH
     - Data Length (DataLength)
     - DW1[31:16]
     - Read, all 16 bits. Written with the payload length, 0 to 1,024
     - Figure Example Data Packet
   * - DPH
     - Stream ID
     - DW2[15:0]
     - Passed. Written 0
     - Figure Example Data Packet
   * - ITP
     - Bus interval counter
     - DW0[18:5]
     - Base revision: passed. Final revision: read from host ITPs at the
       device side and written in regenerated ITPs
     - Section Isochronous Timestamp Packet (ITP), figure Isochronous
       Timestamp Packet
   * - ITP
     - Delta
     - DW0[31:19]
     - Base revision: passed. Final revision: written at the stamp
     - Figure Isochronous Timestamp Packet
   * - ITP
     - Bus Interval Adjustment Control
     - DW1[13:0]
     - Base revision: passed. Final revision: written 0
     - Figure Isochronous Timestamp Packet
   * - LMP
     - Every field
     - DW0 to DW2
     - Never forwarded (see u2f headers)
     - Section Link Management Packet (LMP)

For example, a host asks bulk IN endpoint 2 of device 3 for data with a TP ACK
with SeqNum 0 and NumP 4. DW0 is 0x0600_0004 (DevAddr 3, Type TP), DW1
is 0x0004_0281 (NumP 4, EpNum 2, Dir 1, SubType ACK) and DW2 is 0. A SETUP of
8 bytes to the same device has DW0 0x0600_0008 and DW1 0x0008_8000
(DataLength 8, Setup 1, SeqNum 0, EpNum 0, Dir 0).

DataLength is 16 bits wide, and a payload has at most 1,024 bytes. A DPH with
a DataLength above 1,024 is still a good header. The USB receiver takes it,
answers LGOOD and hands it to the proxy, and the proxy refuses it at the
match, with a context or without one. No slot and no far credit is taken, no
DATA frame is started, and the payload is dropped as it arrives, so no byte
of it is written to any slot. The local side gets a TP ACK with Retry = 1,
SeqNum = expected and NumP = 1, as for a DPH with an unexpected SeqNum (see
u2f headers), and a DPH without a context gets no answer. ``PAYLOAD_ABORTS``
counts it at the match, and ``USB_CRC_ERRORS`` counts its payload only if it
ends with DPPEND and fails its CRC-32. For example, a DPH with DataLength
3,072 (0x0C00) is refused although its low 11 bits read 1,024. A partner
that resends the same DPH gets the same answer each time.

The link control word of a received header is checked only in its sequence
number and CRC-5 (see Packets). Its Hub Depth, Delayed and Deferred bits
(chapter Link Layer, section Link Control Word) are ignored. The block sends
Hub Depth and Deferred as 0 and the Delayed bit as Delayed bit gives.

The specification also fixes some values that the proxy depends on (section
Control Transfers). A SETUP always has SeqNum 0, and the data stage of a
control transfer starts again at SeqNum 0. In every TP and DP of a control
endpoint Dir is 0, in both stages. The proxy keys its contexts by the Dir
that it receives, so the stages of one device's endpoint 0 meet in one
context, and its rules for that context go by the context's state rather
than by Dir (see u2f headers and Answers that wait for room).

Proxy
-----

Endpoint contexts
~~~~~~~~~~~~~~~~~

The proxy keeps ``EP_CONTEXTS`` endpoint contexts. The parameter may be set
from 8 to 24, and this build sets 8 (the plan says why). A context is keyed by
DevAddr, EpNum and Dir. It holds the expected SeqNum, advanced when a data
header is matched, the accepted SeqNum, advanced when the payload passes
its CRC-32, and at the host side the far SeqNum of an OUT endpoint (see Far
slots of an OUT endpoint). It also holds ``nrdy_sent`` (at the host side an ERDY is owed to
the host, at the device side the device has answered NRDY),
``request_pending`` (an IN request is waiting for its answer), a prefetch flag
(at the device side, a prefetch waits for room), an asked flag (at the device
side, the device has been asked for a packet that
has not yet arrived), and a queue of up to two f2u data packets, each with its
slot, SeqNum and the Setup and EOB/LPF flags of its DPH, in the order in
which they arrived.

A context is used by u2f DPHs and TP ACKs, by u2f TP NRDY and ERDY at the
device side, by f2u DATA headers, and by f2u header-only TP ACKs at the device
side. No other header needs one. A header that needs a context and matches
none takes the free context with the lowest index, and the new context starts
with both expected and accepted equal to the header's own SeqNum. The first
data packet of an endpoint is therefore always in sequence. If no context is
free, the header passes through without a local answer and is counted in
``CONTEXT_MISSES``. A context is released only by a core reset.

Every SETUP starts a control transfer over at SeqNum 0. A SETUP from the
local side, which is a DPH on endpoint 0 with the Setup flag, therefore
restarts its context, and the context is then handled as a new one. The data
stage after the SETUP starts at SeqNum 0 again, so a DPH on endpoint 0 from
the local side with SeqNum 0 restarts the context too. At the device side a
forwarded TP ACK with SeqNum 0 on endpoint 0, the request for the first packet
of a control read, restarts its context as well. A restart frees the packets
that the context still holds. At the device side it holds none, because the
forwarded request waits behind them (see TPs behind the data of their
endpoint). At the host side they can only be IN packets left from an earlier
transfer on the same endpoint 0.

Three standard requests reset the sequence numbers of other endpoints, and
the proxy follows them in the SETUP data that it passes on. It reads the
first 8 bytes of every SETUP payload, from the host at the host side (once
the payload has passed its CRC-32) and on their way to the device at the
device side.

.. list-table:: Requests that restart contexts
   :header-rows: 1
   :widths: 34 22 44

   * - Request
     - bmRequestType, bRequest
     - Contexts marked
   * - ClearFeature(ENDPOINT_HALT), wValue 0
     - 0x02, 0x01
     - The one of the SETUP's DevAddr whose EpNum is wIndex[3:0] and whose
       Dir is wIndex[7]
   * - SetInterface
     - 0x01, 0x0B
     - Those of the DevAddr whose endpoint belongs to interface wIndex[7:0]
       (see Descriptor map), or without a map every context of the DevAddr
       other than endpoint 0, loosely (see below)
   * - SetConfiguration
     - 0x00, 0x09
     - Every context of the DevAddr other than endpoint 0

As in USB 3, the request takes effect when its status stage ends, at the
device's TP ACK to the STATUS on endpoint 0 of the same DevAddr. That is the
TP ACK that the device side forwards and the host side delivers (see u2f
headers). Its contexts are then marked, in the first cycle after that ACK
in which no header is matched. Nothing that a context marked by ClearFeature
or SetConfiguration held belongs to the new numbering, so that mark frees
the packets in its queue, makes its parked packets stale (see Halted
endpoints), and clears ``nrdy_sent``,
``request_pending`` and the prefetch and asked flags. A queued packet whose
DPH is already on its way to the local side still leaves with its own
payload, because its slot is released only after that DPH's LGOOD (see Where
requests meet, f2u slot release).

A marked context restarts on its next header that would restart a halted
one, if that header has SeqNum 0. These are a DPH or TP ACK from the host at
the host side, and a DATA header or forwarded TP ACK at the device side. The
restart is that of a halted context (see Halted endpoints). Only such a
header clears the mark, whatever its SeqNum. The device's TP ACK, NRDY and
ERDY and the f2u TP NRDY and ERDY at the host side leave it, and an ERDY
from the device asks for nothing and resends nothing while the context is
marked. A later SETUP replaces a request whose status stage has not ended.

For example, the host sends ClearFeature(ENDPOINT_HALT) with wIndex 0x81
after IN endpoint 1 has moved six packets, and the device answers its
STATUS. The host's next TP ACK for endpoint 1 has SeqNum 0, which restarts
the context at both sides, and the device is asked for packet 0. In a second
example the device has answered OUT packet 4 of endpoint 2 with NRDY, so
packets 4 and 5 are queued at the device side and 6 and 7 are parked, when
the host sends ClearFeature(ENDPOINT_HALT) with wIndex 0x02. The mark frees
packets 4 and 5 and drops 6 and 7. If the device still sends the ERDY that
it owed, nothing is resent. The host's DATA with SeqNum 0 then restarts the
context and goes to the device at once.

SetInterface resets only the endpoints of the interface that wIndex names,
and the endpoints of the device's other interfaces keep their numbering and
their packets. The unit learns which endpoints belong to which interface from
the device's configuration descriptor (see Descriptor map). With a map of the
configuration that SetConfiguration selected, the request marks the contexts
of the interface's endpoints as ClearFeature does and leaves every other
context as it is. For example, interface 0 has IN endpoint 15 and interface 1
has OUT endpoint 12. The device holds packets 30 and 31 of endpoint 12 after
its NRDY, when the host selects alternate setting 1 of interface 1. The mark
frees both packets and the hold, and the host's new packet 0 goes to the
device at once. IN endpoint 15 is not marked, so a request for its packet 0
that crossed the SetInterface is answered by the packet 0 already taken, and
the device is not asked again.

Without such a map the unit can't tell the interface's endpoints apart, so
the request marks every context of the device loosely. A loose mark frees nothing and
clears no flag. The context restarts on its next header that would restart
a halted one only if that header has SeqNum 0 and does not follow from what
the context holds:

* at the host side, a DPH whose SeqNum is not the expected one, or a TP ACK
  that neither frees nor asks for a packet in the context's queue while the
  queue holds one,
* at the device side, a DATA header whose SeqNum is not the next after the
  last DATA of the context that arrived (queued or parked), or a forwarded
  TP ACK whose SeqNum is not the expected one.

That restart frees the packets in the queue and makes the parked ones stale,
and the DATA header that caused it goes into the queue at once. Any such
header ends the loose mark, whether or not it restarts the context. For
example, the device holds OUT endpoint 5 of interface 0 with packets 0 and 1
queued and packet 2 parked, when the host selects alternate setting 1 of
interface 1. The host's next DATA on endpoint 5 has SeqNum 3, follows from
packet 2 and is parked behind it, and after the device's ERDY packets 0 to 3
reach the device in order. OUT endpoint 1 of interface 1 had moved packets 0
to 6, and the host's next DATA on it has SeqNum 0, which restarts its context
at both sides.

Descriptor map
~~~~~~~~~~~~~~

Each unit keeps a map from endpoint to interface for one device, which it
reads from the configuration descriptor as the descriptor passes. A
GET_DESCRIPTOR with bmRequestType 0x80 and wValue[15:8] = 2 (a configuration
descriptor of any index) starts a read and clears the map. The SETUP is read
as the requests of Endpoint contexts are, at the host side once its payload
has passed its CRC-32 and at the device side on its way to the device. The
data stage is every DPH from the device on endpoint 0 of that DevAddr until
the next SETUP to it. The device side takes each payload from its device as
the context accepts it. The host side takes each payload as it is read
toward the host, and only the packet with the next SeqNum of the data stage,
from 0, because the host's Retry reads a packet again.

The payloads form one byte stream, in which each descriptor starts bLength
bytes after the one before it. An interface descriptor (bDescriptorType 4)
sets the current interface to its bInterfaceNumber, and an endpoint
descriptor (bDescriptorType 5) enters its bEndpointAddress, which gives EpNum
and Dir, with the current interface. Every other descriptor is skipped. The
map keeps the bConfigurationValue of the configuration descriptor and is
known once wTotalLength bytes have been read. SetConfiguration, when it takes
effect, records its wValue[7:0] and DevAddr. A SetInterface uses the map only
if it is known, of the same DevAddr, and of the configuration that
SetConfiguration selected.

The read ends with the map unknown, and it stays unknown until the host reads
the descriptor again, if

* the first descriptor is not a configuration descriptor of 9 bytes,
* a bLength is below 2, an interface descriptor is not 9 bytes long or an
  endpoint descriptor not 7,
* a short packet ends the data stage before wTotalLength bytes, as in the
  host's first read of 9 bytes,
* a payload of the data stage fails at the device side, or at the host side
  its read toward the host is cut by a link restart.

For example, the host reads the first 9 bytes of the configuration
descriptor, which give wTotalLength = 62, and then all 62. The second read
finds interface 0 with IN endpoint 15 and interface 1 with OUT endpoint 12 in
its alternate settings 0 and 1. SetConfiguration(1) then selects that
configuration, and a later SetInterface for interface 1 marks only the
context of OUT endpoint 12.

Match port and commit port
~~~~~~~~~~~~~~~~~~~~~~~~~~

All headers reach the contexts through one match port. In one cycle it
matches the header, reads the context and writes the updated context back, so
a header in the next cycle sees the new value. The u2f stream (headers from
the USB link) has fixed priority, and a u2f header is matched in the cycle in
which the USB receiver delivers it.

The f2u stream (headers from the fiber) enters through a one-entry hold
register, and its header is matched in the next cycle, or one cycle later when
a u2f header takes the match port. An f2u header therefore waits at most one
cycle at the match port, and whatever it must wait for afterwards is waited
for behind the match. The fiber receiver hands over the next header only
while the hold register is empty, the answer queue has room for one more
answer beyond what is kept for the u2f headers (see Queues and LCRD), and the
parking queue is not full.

An f2u DATA header whose context queue already holds two packets, or whose
context still has packets parked, goes into the parking queue, which holds
16 entries, one for each slot of the f2u buffer. An entry keeps a packet's
context, slot and SeqNum. Every parked packet with a payload holds a slot of
its own, so such packets always find room, and a full context queue never
stops the fiber receiver. For example, twelve OUT packets of one endpoint
whose device has answered NRDY take two places in the context queue and ten
in the parking queue, and a request for another endpoint still passes. A
parked packet leaves
once its context has room, the oldest such packet first. It goes back through
the hold register ahead of any new f2u header and is matched as if it had just
arrived, so the packets of one endpoint join its queue in the order in which
they arrived, and an endpoint that is held never holds up the packets of
another. Only one parked packet is on its way at a time. For example, a device
at the device side answers NRDY on OUT endpoint 2 with packets 0 and 1 queued.
Packets 2 to 5 of that endpoint are parked, while a control transfer to
endpoint 0 and the packets of every other endpoint go on as before. After the
device's ERDY and ACKs, packets 2 to 5 leave the parking queue one by one, in
order.

Payload outcomes reach the contexts through a separate commit port, which
writes the accepted and expected numbers. Only u2f payloads are committed,
because an f2u DATA header reaches the proxy only after its payload has
passed. A commit takes effect before any later match. When a commit and a
match reach the same context in one cycle, the match sees the committed value.

The commit must reach the port no later than the match of the next header of
the same stream. The pipeline model, in which a u2f header reaches the match
port 3 cycles after ``hdr_valid`` and the next header comes at least 4 cycles
after ``pl_end``, allows a commit up to 7 core cycles after ``usb_rx`` ends the
payload. The RTL writes the commit in the cycle in which ``pl_end`` is
asserted, and the USB receiver asserts the next ``hdr_valid`` at least one
cycle later, so a u2f match and a commit never fall in the same cycle. An f2u
header can be matched in a commit's cycle, and then sees the committed value.
For example, DPH 0 is matched and its payload fails. DPH 1 follows as closely
as the link allows, and its match sees expected set back to 0. It drops DPH 1
and answers TP ACK with Retry = 1 and SeqNum = 0. Without the commit, DPH 1
would be accepted and delivered ahead of the resent packet 0.

u2f headers
~~~~~~~~~~~

A header from the local USB link, once it has passed the link checks, is
handled by type. ``ROLE`` is 0 at the host side (facing the USB host) and 1
at the device side (facing the device).

A data packet needs three resources: a free slot in the u2f buffer, a far
slot credit and a far header credit. A far credit counts only while it
exceeds the number of forwarding requests still queued in the proxy. The
proxy takes these counts as they stood in the cycle before the match.

A DPH carries data from the local side, which is OUT data at the host side
and IN data at the device side.

* If its SeqNum is not the expected one, the header and payload are dropped
  and the local side is answered with a TP ACK with Retry = 1, SeqNum =
  expected and NumP = 1.
* If a resource is missing, or at the host side the far device holds the
  endpoint (see f2u headers) or the endpoint may take no far slot (see Far
  slots of an OUT endpoint), the packet is dropped. The host side answers TP
  NRDY and sets ``nrdy_sent``, and the host resends the packet after the ERDY.
  The room that an ERDY has reserved counts as missing for every other
  context, and so does all room while another context waits (see Answers
  that wait for room). The device side answers nothing, since NRDY is a
  device's answer, and sets ``request_pending``, so the device is asked for
  the packet again once a packet can be asked for.
* Otherwise the packet is accepted. Expected becomes SeqNum + 1 and the packet
  is forwarded as a DATA frame while its payload is stored (cut-through).
  When the payload ends good, accepted is set to expected and the local side
  gets a TP ACK with SeqNum = accepted and Retry = 0. Its NumP is 1 at the host
  side. At the device side it is 1 only when the ACK asks for a prefetch (see
  Slot pool and prefetch), and 0 otherwise. When the payload ends bad, or
  ends after its DATA frame has already ended with EDB because the payload
  began too late (see Sender), expected is set back to accepted, the fiber
  frame ends with the abort marker (with DataLength 0 too, see Sender), the
  local side gets a TP ACK with Retry = 1, SeqNum = accepted and NumP = 1, and
  ``PAYLOAD_ABORTS`` counts it. At the device side this TP ACK asks the device
  to resend, so it is sent at the commit only if a packet can be asked for
  (see Slot pool and prefetch). Otherwise the commit answers nothing and sets
  ``request_pending``, and the device is asked later as for any waiting
  request (see Answers that wait for room). A resent packet therefore finds a
  slot and both far credits, unless a new session of the long link has taken
  the far credits until its START_ACK. It is then dropped and asked for again
  as above.
* If no context is free, the packet is forwarded with its payload when the
  resources allow it, and dropped otherwise. The local side gets no answer.

A TP ACK at the host side is an IN request from the host, and acknowledges IN
data up to SeqNum - 1. The queued packets of the context whose SeqNum lies 1 to
16 below the ACK's SeqNum (modulo 32) are freed. If the packet now at the head
of the queue has the ACK's SeqNum, it is sent to the host (DPH and payload),
with Retry = 1 or 0 alike. Otherwise the host gets TP NRDY and
``nrdy_sent`` is set. If no request is pending, the TP ACK is also
forwarded across as a header-only frame and ``request_pending`` is set. A
TP ACK that the head packet answers is not forwarded, because the device side
keeps asking its device for the next packet of a stream by itself (see Slot
pool and prefetch). Every TP ACK from the host also ends the room that an
ERDY has reserved for its context (see Answers that wait for room). A
request that no DATA has answered ends after two ticks of the request timer,
which ticks every 4,096 core cycles, so between 4,096 and 8,192 core cycles
(36 to 71 us) after it was set. ``request_pending`` is then cleared, and the
idle-cycle scan gives the host its ERDY (see Answers that wait for room), so
the host asks again and that request is forwarded. A request is lost this
way when the far unit has no context for the endpoint and no far slot for
the device's packet, which it then drops.

A TP ACK at the device side acknowledges OUT data that the unit sent to the
device. The queued packets below its SeqNum are freed in the same way, and the
device's NRDY is cleared. If the packet now at the head of the queue has the
ACK's SeqNum, it is sent, which is the next packet or, with Retry = 1, the
same one again. An ACK with NumP = 0 lets the device take no further data
packet until its ERDY, so it marks the context as an NRDY does, and the
packet goes out on the ERDY. A SETUP is the end of its own numbering, because
the data stage after it starts at SeqNum 0 again. A TP ACK that acknowledges
a SETUP at the head of the queue therefore frees the SETUP alone, and the
packet behind it, the first packet of the data stage, is sent whatever its
SeqNum and the ACK's NumP.
For example, the queue holds SETUP 0 and data packet 0 of a control write,
and the device answers the SETUP with TP ACK SeqNum 1. The SETUP is freed,
and data packet 0 goes to the device.

On an OUT endpoint other than 0 the ACK is then forwarded across as a
header-only frame, as it is, so that the host side can count the packets of
the endpoint that are still at this unit (see Far slots of an OUT endpoint).
On endpoint 0 it is not forwarded, with one exception. A TP ACK on
endpoint 0 whose context holds no OUT packet, queued or parked, acknowledges
no data. It is the device's answer to a STATUS, which reaches the device only
once the data before it has been acknowledged (see TPs behind the data of
their endpoint), and it is forwarded across as a header-only frame. It ends
the control transfer, so it also clears the context's ``request_pending`` and
asked marks. For
example, after a control write's last data packet has been acknowledged, the
device answers the host's STATUS with a TP ACK with SeqNum 1, and the host side
delivers it to the host as it is.

A TP NRDY at the device side means the device is busy, and the context holds.
It clears the context's asked mark, since the device owes no packet until its
ERDY. Endpoint 0 carries Dir 0 in its IN stage too, so an NRDY that finds an
endpoint 0 context asked sets ``request_pending``, which keeps the ask for the
ERDY until the device answers the STATUS. A request behind an NRDY is held
for the ERDY and is not sent by the idle-cycle scan. A TP ERDY at the device
side resumes the context. For an IN endpoint, or a context with
``request_pending`` set, the device gets a TP ACK with SeqNum = expected and
NumP = 1 again if a packet can be asked for (see Slot pool and prefetch) and
no other context waits (see Answers that wait for room), and otherwise
``request_pending`` is set and the request goes out later. An ERDY for a
context that is still marked asked asks nothing. For an OUT endpoint the
packet at the head of the queue, if any, is resent. An ERDY for a context
that a standard request has marked (see Endpoint contexts) does neither.
Neither is forwarded. For example, the device answers a control
read's request with NRDY and sends ERDY 20 us later. The ERDY asks it again
for the packet with SeqNum 0, although the context's Dir is 0.

The device's TP NRDY and ERDY of an OUT endpoint other than 0 are also
forwarded across as header-only frames, after they have acted on the
context as above, so that the host side takes no more packets of the
endpoint while the device holds it.

LMPs are consumed. They are counted in ``USB_HEADERS_RX`` only. Every other
header (STATUS, STALL, PING, TP NRDY and ERDY at the host side, and ITP) is
forwarded across as a header-only frame. In the final revision the device side
drops ITPs from its USB port instead (see Isochronous Timestamp Packets).

f2u headers
~~~~~~~~~~~

The fiber receiver hands a header to the proxy only after its frame has been
accepted, and a DATA frame's header comes with the slot that holds its
payload. A DATA header whose context queue is full, or whose context has
packets parked, is parked first and handled as below when it leaves the
parking queue (see Match port and commit port).

* DATA at the host side is requested or prefetched IN data. It joins its
  context's queue and waits for the host's TP ACK with its SeqNum.
  ``request_pending`` is cleared. If ``nrdy_sent`` was set, the host gets TP
  ERDY with NumP = 1, and ``nrdy_sent`` is cleared.
* DATA at the device side is OUT data from the host. It joins its context's
  queue and is sent to the device as DPH and payload at once if the queue was
  empty and the device has not answered NRDY or TP ACK with NumP = 0. A SETUP
  starts a control transfer over, so it is sent at once whenever the queue
  was empty, and it clears the context's NRDY, ``request_pending`` and asked
  marks. Each later packet goes out when
  the device's TP ACK asks for it, so the device sees one OUT packet at a time
  per endpoint. A packet held by NRDY is resent on the device's ERDY.
* A header-only TP ACK at the device side is a forwarded IN request. If the
  context is marked asked, or the device
  has answered NRDY and owes its ERDY, the packet that the device owes is the
  one the request waits for, and the device is not asked again. If the
  request's SeqNum is not the context's expected one, the packet that it waits
  for has already been sent by the device (its DPH has been matched), and the
  device is not asked either. Otherwise, if a packet can be asked for (see
  Slot pool and prefetch) and no other context waits (see Answers that wait
  for room), the device gets a TP ACK with SeqNum = expected and NumP = 1,
  and if not, ``request_pending`` is set and the request goes out later. For
  example, the commit of IN packet 3 prefetches packet 4, and the host reads
  packet 3 and asks for packet 4 before it has crossed. The forwarded request
  finds the context still asked and asks nothing, packet 4 answers it when it
  arrives, and the commit of packet 4 can prefetch packet 5. If the request
  comes after the DPH of packet 4, expected is already 5, and the request
  asks nothing as well.
* A TP ACK, NRDY or ERDY at the host side for an OUT endpoint other than 0
  that has a context is the far device's own answer, and is not delivered.
  NRDY, and a TP ACK with NumP = 0, set ``request_pending``, which at the
  host side marks such an endpoint as held by the far device. ERDY, and a TP
  ACK with NumP above 0, clear it. While it is set, the host's DPHs for the
  endpoint are answered NRDY (see u2f headers) and take no far slot, and once
  it is cleared the idle-cycle scan gives the host its ERDY. The request
  timer does not end this mark. A TP ACK also returns far slots of the
  endpoint (see Far slots of an OUT endpoint). Without a context the TP is
  delivered as it is.
* DATA that finds no free context is delivered to the local side as it is.
  Its slot is freed once the LGOOD for its DPH has arrived and the USB
  transmitter has read the last word of its payload. The LGOOD normally comes
  first, while the payload is still being read, and the packet buffer then
  holds the free until the read has ended (see Where requests meet, Slot free
  list). With the testbench's partner, for example, the LGOOD of a DPH for
  1,024 bytes arrives after about 17 of the payload's 128 words, and the slot
  is freed in the cycle after the 128th. Any other header is delivered to the
  local side as it is, except an ITP in the final revision, which is never
  delivered (see Isochronous Timestamp Packets).

TPs behind the data of their endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TP from the fiber must not overtake data of its own device and endpoint
that still waits in this unit. An f2u header of Type TP for DevAddr X, EpNum
E and Dir D therefore waits while a context of X, E and D holds f2u data
packets in its queue or has packets parked. On endpoint 0 a context of
either direction holds it back, because the stages of a control transfer
share Dir 0. For any other EpNum, IN and OUT are two endpoints, so a request
for IN endpoint 3 passes OUT data of endpoint 3 that waits for its device.
It waits in the
parking queue behind those packets and leaves once that context's queue is
empty and no older entry of the context is parked. It is then matched again
as if it had just arrived. ITPs, LMPs and TP DEV_NOTIFICATION never wait,
because they belong to no endpoint.

At the device side a queued OUT packet leaves the queue when the device's TP
ACK acknowledges it. For example, the host sends SETUP, then two OUT data
packets and the STATUS of a control write on endpoint 0, all acknowledged
locally at the host side. The device answers NRDY to the first data packet.
The STATUS reaches the device only once the device has sent ERDY, taken both
data packets and acknowledged the second. The same holds for a forwarded IN
request, so a control read's request never reaches the device ahead of its
SETUP. At the host side queued IN packets leave when the host acknowledges
them, so a STALL from the device reaches the host after the data that the
device sent before it.

A TP that has waited is rebuilt when it leaves. It gets Type TP, the DevAddr and EpNum of the context that it waited for, and its own DW1[3:0],
DW1[7:6] and DW1[25:16], which hold SubType, Dir, Retry, NumP and SeqNum in a
TP ACK. Its other bits are 0, while a TP that did not wait is delivered as it
is.

Halted endpoints
~~~~~~~~~~~~~~~~

A core reset of either unit loses packets that the host has already seen
acknowledged, and the host must learn of it. Endpoints that may have lost
data are therefore halted, and the host side answers them with TP STALL until
the host clears the halt, which restarts the endpoint at SeqNum 0. Endpoint 0
is never halted, because every SETUP restarts a control transfer.

A context of an endpoint other than 0 is halted in these cases:

* the unit takes a LINK_START with the RESET flag (the far unit has been
  reset). Every such context is halted and drops its pending request, and
  every packet in the parking queue is marked stale. At the device side the
  halted contexts drop their ask, prefetch and NRDY marks as well.
* a host-side unit takes a START_ACK with the HALTED flag (see Frame format).
  The far unit held contexts when this unit was reset, so the host side
  halts every context it holds, marks the parked packets stale and sets its
  lost flag. While the flag is set, every new context of an endpoint other
  than 0 starts halted. Only a core reset clears the flag.
* a TP STALL for the context's key passes the unit, from the device at the
  device side or toward the host at the host side. Packets of that context in
  the parking queue are marked stale. The STALL answers whatever the context
  waited for, so its owed ERDY, pending request and ask are cleared. At the
  host side the host has seen the STALL, so the context is also marked
  stalled.

A stale packet leaves the parking queue at once and is dropped, and its slot
is freed. A halted context is handled as follows.

.. list-table:: Headers for a halted context
   :header-rows: 1
   :widths: 18 40 42

   * - Side
     - Header
     - Outcome
   * - Host
     - DPH or TP ACK from the host, stalled context, SeqNum 0
     - The context restarts: it is handled as a new context, its queued
       packets are freed, and halted and stalled are cleared
   * - Host
     - Any other DPH or TP ACK from the host
     - Answered with TP STALL, the context is
       marked stalled. A DPH's payload is dropped, and nothing is forwarded
   * - Host
     - DATA from the fiber
     - Dropped, and its slot is freed
   * - Host
     - Idle cycle, ``nrdy_sent`` set
     - TP STALL in place of the ERDY that the host waits for, and the
       context is marked stalled
   * - Device
     - DATA or forwarded TP ACK from the fiber with SeqNum 0, not stale
     - The context restarts as above
   * - Device
     - Any other DATA or forwarded TP ACK
     - Dropped, a DATA frame's slot is freed
   * - Device
     - DPH from the device
     - Dropped without an answer
   * - Device
     - TP ACK, NRDY or ERDY from the device
     - Ignored

The host side answers STALL at least once before it takes SeqNum 0 as a
restart, because SeqNum 0 may also be the next number of a host that has not
yet seen the halt. After the STALL the host holds no flow-control credit for
the endpoint, so its next data header follows the clear. For example, the
host-side unit is reset while OUT packets 5 to 8 of endpoint 1, already
acknowledged, wait for the fiber. The far unit takes the flagged LINK_START,
halts its context of endpoint 1 and answers with HALTED. Back in U0 the host
sends packet 9, and the host side, which now starts every new context halted,
answers STALL. The host clears the halt and sends packet 0, and both units
restart the endpoint.

Answers that wait for room
~~~~~~~~~~~~~~~~~~~~~~~~~~

A context waits when it owes an answer that was held back for lack of
resources. At the host side these are the contexts with ``nrdy_sent`` set,
no pending request, no halt and a far slot that it may take (see Far slots
of an OUT endpoint), and at the device side those with
``request_pending`` set, no NRDY from the device and no halt. A context whose
answer comes with its DATA, or after the device's ERDY, does not wait in this
sense.

In a cycle with no match and no commit, and while the answer queue has room
beyond what is kept for the u2f headers (see Queues and LCRD), the proxy sends
one held-back answer, once a packet can be asked for (see Slot pool and
prefetch). The contexts that wait take turns. The scan takes the
lowest-indexed such context above the one that it served last, or the
lowest-indexed one when none lies above. A context that waits is therefore
answered before any other context is answered twice, after at most
``EP_CONTEXTS`` - 1 answers to other contexts. While any context waits, no
other takes the room out of turn, except the retry of a failed device payload
at its commit and a packet that finds no free context. At the device side a
forwarded request then asks nothing at its match and sets ``request_pending``,
and so does an ERDY for an IN context or for a context with
``request_pending`` set (see u2f headers). At the host side a DPH is answered
NRDY unless an ERDY has reserved room for its context. For example, two OUT
endpoints at the host side share one free far slot, and each host sends its
next packet as soon as the last is acknowledged. The endpoints get their ERDYs
in turn, and their packets cross alternately.

At the host side the answer is a TP ERDY with NumP = 1 for a context with
``nrdy_sent`` set and no pending request, which is an OUT context or endpoint
0 after a refused DPH, or a context whose request has timed out or whose far
device has sent its ERDY. The ERDY reserves the room of one packet for its
context, counted like an asked packet, until the context's next DPH or TP ACK
from the host. A context with a forwarded request gets its ERDY when its DATA
arrives (see f2u headers). At the device side the answer is a TP ACK with
SeqNum = expected and NumP = 1 for a context with ``request_pending`` set
whose device has not answered NRDY, once a packet can be asked for. Either
clears the context's flags. The retry of a failed device payload that found no
room at its commit goes out this way too, with Retry = 0, since the device
resends the packet whose SeqNum the TP ACK carries.

While no request waits at the device side, the scan also sends the same TP
ACK for a context whose prefetch waits for room, once the pool has room, and
clears its prefetch flag. Waiting prefetches take turns among themselves in
the same way as requests, with a turn of their own, so one stream cannot keep
the pool from the others. Because a prefetch never goes while a request waits,
the bound above for a waiting request holds with prefetching on.

Every answer to the local side is built from the context, with the fields
that section Header fields gives and every other bit 0. DW0 holds Type and
DevAddr. In a TP, DW1 holds SubType, Dir and EpNum, and a TP ACK adds
Retry, NumP and SeqNum and a TP ERDY adds NumP = 1. A TP NRDY or STALL carries
no sequence number. In a DPH, DW1 holds SeqNum, Dir, EpNum, the Setup and
EOB/LPF flags that its DATA frame brought and DataLength. DW2 is 0 in every
answer.

Queues and LCRD
~~~~~~~~~~~~~~~

The outcome of a match waits in two queues, a forwarding queue of four
headers toward the fiber transmitter and an answer queue of eight answers
toward the USB transmitter. Neither can overflow, because the proxy holds back
LCRD (see Link rules) unless they can take all that the USB partner may still
send. The partner holds at most four credits, and each u2f header gives at
most one forwarding request and one answer, the latter either at its match or
at its payload's commit. LCRD therefore waits while the forwarding queue is
not empty and while the answer queue holds more than four answers, where a
running payload and an f2u header in the hold register each count as one. The
fiber receiver hands over an f2u header only while the answer queue holds at
most two answers (one while a payload is running), and an answer held back for
resources is sent only while it holds at most three (two while a payload is
running), so that this room is never taken. A USB partner that sends a header
without a credit is outside this specification.

Slot pool and prefetch
~~~~~~~~~~~~~~~~~~~~~~

Each packet buffer has 16 slots. Two are kept for traffic that is not
prefetched (control, interrupt and OUT data), and prefetch draws only on the
other fourteen.

The device side counts every packet that it has asked a device for as if it
already held a u2f slot and a far slot, and the host side counts every ERDY
that reserves room the same way (see Answers that wait for room). A context
is marked asked from the TP ACK with NumP = 1 that asks its device for a
packet (a forwarded request, a retry, an ERDY answer, a waiting request or a
prefetch) until the device's next DPH on that context arrives or the device
answers TP NRDY. After an NRDY
the device owes nothing until its ERDY, which asks again under the same rule
as any other ask, so a device that answers NRDY and stays busy holds no slot
or credit that a request could use. A packet can be asked for while each of
these exceeds the number of asked packets:

* the free slots of the u2f buffer,
* the far slot credit less the queued forwarding requests,
* the far header credit less the queued forwarding requests.

A prefetch needs two more, in both the u2f slots and the far slot credit, and
there it also counts every IN context whose device has answered NRDY as asked,
and every context whose pending request waits for the device's ERDY,
so that prefetch leaves room for the packet that the device's ERDY will ask
for. The asked packets and all data already forwarded therefore leave at least
two slots of each buffer free after every prefetch, so prefetched packets
never take more than fourteen. For example, with eight contexts and a far unit
that frees nothing, the eight requested packets and six prefetched ones take
fourteen far slots, and a control read still finds two.

Prefetch keeps an IN stream going without waiting for the host's next
request to cross the fiber. When an IN payload from the device ends good, the
TP ACK to the device carries NumP = 1, asking for the next packet, if all of
these hold:

* ``PREFETCH_DEPTH`` is not 0,
* the context is not one of endpoint 0, because a control endpoint moves one
  packet at a time and the proxy can't tell the end of a data stage,
* the context is not marked asked,
* the pool has room as above,
* no context has an IN request waiting for resources,
* no other context has a prefetch waiting for room.

If only the last three fail, the ACK carries NumP = 0 and the context's
prefetch flag is set. The idle-cycle scan then asks the device for the packet
once the pool has room and no request waits (see Answers that wait for room).
The flag is cleared by that ask and by the context's next DPH. While the pool
has room, every good IN payload of an endpoint other than 0 is therefore
answered with an ask for the next packet, and one endpoint can stream through
all fourteen slots of the pool. A waiting request goes ahead of any prefetch,
and a prefetch that waits for room goes ahead of a new one. A context is still
marked
asked at its commit when a request has asked the device for the next packet
while the payload ran. For example, the device sends packet 3, and the request for packet 4 is
matched before packet 3's payload has ended. The request asks the device for
packet 4, and the commit of packet 3 answers with NumP = 0. ``PREFETCH_DEPTH`` values 1,
2 and 3 act alike, because the pool bounds how far a stream runs ahead.

Far slots of an OUT endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the host side the OUT endpoints other than 0 share 14 of the 16 far
slots, and the other two are left to endpoint 0. Every context that holds no
far slot keeps one of the fourteen in reserve for its first packet. These
are the free contexts and the contexts of an OUT endpoint other than 0 whose
far device has acknowledged all of its packets. An endpoint takes its first
far slot while the packets that the far devices of all OUT endpoints have
not yet acknowledged, with the room that ERDYs have reserved, number at most
13. It takes a further slot only while that number plus the contexts that
hold no far slot is at most 13, and while fewer than 14 of its own packets
are unacknowledged. Endpoint 0 and the packets of endpoints without a
context are not counted.

The device's NRDY, or a TP ACK with NumP = 0, reaches the host side a fiber
round trip after the packet that it answers, and within that time the host
can send many more packets. A held endpoint keeps the slots that it took
until its device's ERDY. Because every packet leaves a slot to each context
that holds none, held endpoints never take those slots, however many of them
the far devices hold. A control transfer and every endpoint that is not held
therefore still cross, and each further packet of such an endpoint waits
only for the slots that its own earlier packets hold.

The context keeps the far SeqNum, which starts at the header's own SeqNum when
the context starts or restarts, like expected. The device side forwards every
TP ACK of such an endpoint (see u2f headers), and at the host side each one
sets the far SeqNum to its SeqNum if that lies from the far SeqNum up to
expected, modulo 32. A TP ACK with a number outside that range, left from
before a restart, changes nothing, neither the far SeqNum nor the hold that
its NumP would set or end. Expected minus the far SeqNum, modulo 32, is then
the number of the endpoint's packets that the host side has accepted and its
far device has not yet acknowledged, which includes every far slot that the
endpoint holds. A halted context counts none, because the far unit's reset
or the STALL that halted it has ended those packets (see Halted endpoints).
A mark of ClearFeature or SetConfiguration sets the far SeqNum to expected,
because the far unit frees the endpoint's packets at the same mark (see
Endpoint contexts). The sum follows the far devices' TP ACKs, which reach
the host side before the far slot credit that the same packets return. While
an endpoint may take no far slot, its DPHs are answered NRDY and set
``nrdy_sent``, but the context does not wait in the sense of Answers that
wait for room, so it takes no turn and keeps no room from the others. Once a
TP ACK lets it take one again, the idle-cycle scan gives the host its ERDY,
which reserves the slot for the endpoint as for any other.

For example, with ``EP_CONTEXTS`` 8 and a round trip of 40 us, the contexts
of endpoints 0 and 1 of one device are in use and six contexts hold no far
slot. The device answers the first packet of OUT endpoint 1 with NRDY. The
host side accepts 8 of the endpoint's packets before the NRDY comes back and
answers the 9th with NRDY. The host then writes OUT endpoints 3, 4 and 7,
which the device also holds. Each takes one far slot, its reserved one, and
its second packet is answered NRDY. A SETUP on endpoint 0 takes one of the
two slots left to it and reaches the device, and so does its STATUS, which
needs none. The first packet of OUT endpoint 2 takes the slot that its free
context kept and reaches the device as well. After the device's ERDYs its
TP ACKs come back one by one, and the host side gives the host its ERDYs
once the endpoints' next packets can be accepted.

A stream of one endpoint therefore has 14 far slots less the contexts that
hold none, which is 7 with ``EP_CONTEXTS`` 8 when no other context is in use,
and a slot comes back a fiber round trip plus about 850 cycles after it was
taken: the host's packet, the DATA frame, the device side's delivery and the
device's answer. Between two units such a stream keeps about 302 pcs_clk
cycles a 1,024-byte packet up to a round trip of about 10 us, and takes 330
at 12 us, 388 at 16 us, 467 at 20 us, 544 at 24 us, 592 at 28 us, 627 at
30 us and 662 at 32 us, as the two-unit testbench measures it.

Isochronous Timestamp Packets
-----------------------------

This section applies to the final revision only. The base revision forwards
ITPs like any other header, and the device then sees the host's delta, which
the fiber's delay has made wrong, in an ITP that carries the Delayed bit (see
Delayed bit). In the final revision the device side regenerates the ITPs on
its own bus interval boundaries, takes the bus interval index from the host's
ITPs, and stamps each ITP as it leaves the pins.

Which unit drops what
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ITPs by role
   :header-rows: 1
   :widths: 28 36 36

   * - ITP
     - Host side (``ROLE`` 0)
     - Device side (``ROLE`` 1)
   * - From the USB port
     - Forwarded as a header-only frame, as in the base revision
     - Dropped, since a device sends no ITP
   * - From the fiber
     - Dropped
     - Its index is taken (see Index), and it is dropped
   * - Regenerated
     - None
     - One at each bus interval boundary (see Generation)

The host's ITPs therefore always cross the fiber, and only the device side
drops them, after it has read their index. No ITP from the fiber ever reaches
a USB port. An ITP takes no endpoint context and never waits in the parking
queue. Counters treat it like any other header or frame.

Bus interval boundaries
~~~~~~~~~~~~~~~~~~~~~~~

The device side counts pcs_clk cycles in a boundary counter from 0 to 15,624
and back to 0, so an interval is 15,625 cycles, 125 us of its own pcs_clk. A
boundary is a cycle in which the count is 0. The counter runs in every role.
It is 0 in the USB transmit lane's first cycle after its synchronized reset is
released, which is the pcs_clk cycle that begins at the second rising edge at
which ``pcs_rst_n`` is high. From there the boundaries follow every 15,625
cycles. Only a pcs reset moves them. A core reset, a host ITP and a ``ROLE``
write leave the counter's phase as it is, because boundaries that jumped with
the fiber's delay would make the deltas worthless.

Index
~~~~~

The device side holds a 14-bit bus interval index for its current interval.
It holds none after a core reset, since ``ROLE`` is then 0, and none while
``ROLE`` is 0.

The device side takes a host ITP when the fiber receiver accepts a HDR frame
whose header has Type ITP while ``ROLE`` is 1. It reads the index from
DW0[18:5] and ignores the host's delta and every other field. The index is
taken at most 256 pcs_clk cycles after the cycle in which the frame's end
word is at ``fib_rx_data``, and never before that cycle.

At each boundary the new interval gets the previous interval's index plus
one, modulo 16,384. If host ITPs have been taken since the previous boundary,
it gets the index of the latest of them plus one instead. The first boundary
after the first host ITP therefore starts the count, and an index never
changes within an interval. A boundary that falls between a host ITP's end
word and 256 cycles after it may take either the old or the new count.

For example, the host is at interval 9,000 when the device side is first set
to ``ROLE`` 1. The host's ITP 9,000 arrives 40 us into one of the device
side's intervals, and the device side's next boundary, 85 us later, starts its
interval 9,001. A pcs reset does not send the index back to 0, and each new
host ITP corrects it, so the index follows the host's count although the two
units' pcs_clk may be 600 ppm apart.

Because the boundaries keep their own phase, a host ITP arrives about 75 ns
later or earlier in the device side's interval each time at 600 ppm. Once in
about 1,667 intervals it crosses a boundary, and then one interval takes no
host ITP and the next takes one, which repeats an index, or one interval takes
two, which skips an index. While a host ITP arrives within the fiber's delay
jitter of a boundary, such repeats and skips can alternate for a few
intervals. The index never goes back as long as host ITPs come at least once
in every two intervals.

Generation
~~~~~~~~~~

At a boundary the device side generates an ITP when all of these hold:

* ``ROLE`` is 1 and an index is held,
* the link is in U0 as the transmit lane sees it, that is ``usb_u0`` high and
  ``usb_recovery`` low at the rising edge that begins the boundary cycle,
* the core is out of reset,
* no ITP is pending.

An ITP is pending from its boundary until the USB transmitter takes it and
gives it a header sequence number. At most one is pending. A boundary that
finds one pending generates none, and the pending ITP, which is stamped
against the latest boundary when it leaves, stands for both. The transmitter
takes a pending ITP only in U0 and with a credit, and takes it ahead of every
other header that it has not yet started, except a port configuration LMP
that is due (see Port configuration). A pending ITP stays pending while
the link is out of U0 and leaves once the link is back in U0.

A regenerated ITP has Type ITP (0x0C), the index in DW0[18:5], the delta in
DW0[31:19], all other bits 0 (DW0[4:0] aside), DW1 and DW2 0, and a CRC-16
over these fields as sent.

Stamp
~~~~~

The actual start of transmission of an ITP is its start cycle, the pcs_clk
cycle in which its start word (SHP SHP SHP EPF) is at ``usb_tx_data``. That
is the cycle that begins at the rising edge at which the output register takes
the start word. Every transmission of an ITP, a resend included, is stamped
with the interval in which its start cycle lies: the index of that interval,
and the delta floor(12 k / 25), where k is the boundary count in the start
cycle (0 to 15,624). The delta counts whole units of 8 high-speed bit times,
16.67 ns or 25/12 pcs_clk cycles, from the boundary to the start cycle. It is
at most 7,499 and lies less than one unit below the exact time. An ITP whose
start cycle is the boundary of interval n + 1 is stamped index n + 1 and delta
0, and one that starts in the cycle before it is stamped index n and delta
7,499.

The stamp and the matching CRC-16 are written in the last transmit stage, the
register ahead of the scrambler, as DW0 enters it. That happens in the start
cycle, so the stamp is computed in the cycle before it and reads both the
boundary count and the index one pcs_clk cycle ahead, as they will be in the
start cycle. Index and delta therefore always come from the same count.

Link events and resets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ITPs at link events, resets and role changes
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Outcome
   * - LBAD
     - The ITP is resent after LRTY like every unacknowledged header,
       stamped again at its new start cycle and with the Delayed bit set. A
       link fault leads to Recovery, as in the next row.
   * - Recovery, or ``usb_u0`` low
     - A pending ITP is sent once the link is back in U0 and the
       advertisement has been exchanged (see Link restart), and it is stamped
       at its start cycle then. No ITP is generated at a boundary inside the
       outage. An ITP of boundary n held by a Recovery of 200 us therefore
       leaves about 75 us after boundary n + 1 as index n + 1 and delta about
       4,500, and boundary n + 1 adds none. However long ``usb_u0`` stays low,
       at most one ITP waits. An ITP that the transmitter has already taken
       follows the rules for every header in its retry buffer. After the end
       of Recovery it is resent with its original sequence number unless the
       partner's advertisement covers it, and it is stamped again at its new
       start cycle and carries the Delayed bit. At a link initialization it is
       lost with the rest of the retry buffer.
   * - ``pcs_rst_n`` alone
     - The transmit lane sends logical idle, so an ITP at the pins is cut.
       The boundary counter restarts with the lane, and its first cycle is a
       boundary, which advances the index by one like any other. The index
       is kept. The link then goes through Recovery, so no ITP is generated
       until it is back in U0, and the cut or pending ITP leaves as above.
   * - ``core_rst_n`` alone
     - The transmit lane sends only logical idle and SKP words while the core
       is in reset, so an ITP at the pins is cut. The pending ITP and the
       retry buffer are cleared, and ``ROLE`` returns to 0, which drops the
       index. The boundary counter keeps its phase. Once ``ROLE`` is 1
       again, the first ITP follows at the first boundary after the next host
       ITP is taken.
   * - ``ROLE`` written from 1 to 0
     - Within 16 pcs_clk cycles of the write's data phase, the index and the
       pending ITP are dropped, no ITP is generated and host ITPs are no
       longer taken. An ITP that the transmitter has already taken is sent
       and resent like any header. It is no longer stamped and leaves with
       index and delta 0.
   * - ``ROLE`` written from 0 to 1
     - Within 16 pcs_clk cycles of the write's data phase, host ITPs are
       taken. No ITP is generated until one has been taken.

Long link
---------

Frame format
~~~~~~~~~~~~

The SerDes neighbor aligns words, so every frame starts on lane 0. Fiber
frames are not scrambled, because the SerDes codes 8b/10b.

.. list-table:: Fiber words
   :header-rows: 1
   :widths: 16 12 72

   * - Word
     - datak
     - Symbols 0 to 3
   * - Idle
     - 0001
     - COM, 0x00, 0x00, 0x00. Sent between frames. Inside a frame the
       receiver skips it as a fill word.
   * - Start
     - 0001
     - SHP, frame type, frame sequence number, {flags[7:4], epoch[3:0]}
   * - Body
     - 0000
     - Four data bytes
   * - CRC
     - 0000
     - CRC-32, low byte in symbol 0
   * - End
     - 0001
     - END for a good frame or EDB for an aborted one, 0x00, 0x00, 0x00

The CRC-32 (the same code as the USB one) covers symbols 1 to 3 of the start
word and every word after it up to the CRC word, which is the word right
before the end word.

.. list-table:: Frame types
   :header-rows: 1
   :widths: 16 8 76

   * - Type
     - Code
     - Body
   * - LINK_START
     - 0x01
     - None. The epoch field is 0, and flag bit 4 (RESET) says that the
       sender has been reset.
   * - ACK
     - 0x02
     - One word with the acknowledge and the free counts
   * - HDR
     - 0x03
     - Three words, the USB header DW0 to DW2
   * - DATA
     - 0x04
     - DW0 to DW2, then DataLength / 4 payload words rounded up, the last one
       padded with zeros

HDR and DATA frames carry a sequence number from 0 to 255 that rises by one
for each new frame, and they are replayed by go-back-N. LINK_START and ACK
frames carry sequence number 0 and are never replayed.

The frame's own fields sit in the start word and in the ACK body. HDR and
DATA frames carry the USB header verbatim, with all 96 bits as the USB link
brought them and in the layout of section Header fields, so a far unit that
needs no local answer sends it on unchanged. Re-packing the header would save
no frame word, because a header is three words either way, and the replay
store would then need the packing in both directions. The receiver reads
DataLength, DW1[31:16], of a DATA frame to count its payload words, and in the
final revision it reads the Type and the bus interval counter of an ITP.

.. list-table:: Frame fields
   :header-rows: 1
   :widths: 22 26 10 42

   * - Field
     - Word, symbol
     - Bits
     - Values
   * - Frame type
     - Start word, symbol 1
     - 7:0
     - See Frame types
   * - Frame sequence number
     - Start word, symbol 2
     - 7:0
     - 0 to 255 in HDR and DATA frames, 0 in LINK_START and ACK frames
   * - Epoch
     - Start word, symbol 3
     - 3:0
     - The epoch of the direction that the frame belongs to, 1 to 15 (see
       Sessions and epochs). 0 in a LINK_START
   * - RESET
     - Start word, symbol 3
     - 4
     - In a LINK_START, the sender has been reset (see Sessions and
       epochs). 0 in every other frame
   * - Reserved flags
     - Start word, symbol 3
     - 7:5
     - 0
   * - NAK, START_ACK, HALTED
     - ACK body, symbol 0
     - 0, 1, 2
     - Flags of an ACK frame. Bits 7:3 are 0
   * - ``ack_seq``
     - ACK body, symbol 1
     - 7:0
     - Sequence number of the last frame accepted
   * - Free slots
     - ACK body, symbol 2
     - 7:0
     - Free slots of the sender's f2u buffer
   * - Free headers
     - ACK body, symbol 3
     - 7:0
     - Free entries of the sender's f2u header queue
   * - USB header
     - HDR and DATA frames, body words 1 to 3
     - 31:0
     - DW0, DW1 and DW2, each with its low byte in symbol 0
   * - Payload
     - DATA frames, body words 4 on
     - 31:0
     - DataLength bytes, the first in symbol 0 of word 4

No DATA frame carries a DPH with a DataLength above 1,024, because the proxy
refuses such a DPH at the match (see Header fields). A receiver discards one
that arrives and ends with END, whatever the low bits of DataLength read, and
answers NAK. The sender's replay then sends the same frame again, so the
direction stops. Only a faulty far unit or one of another release can send
such a frame.

Both units of a link must run the same release. The frames carry no version,
and release 1.0 laid the header out in its own way (SeqNum in DW1[20:16],
NumP in DW1[25:21], Retry in DW1[15] and DataLength in DW2[10:0]). A unit of
release 1.0 facing one of this release reads the host's TP ACK with SeqNum 0
and NumP 4 as SeqNum 4 and NumP 0, and counts a DATA frame's payload from its
Stream ID, so the frame is discarded and replayed for good.

Sessions and epochs
~~~~~~~~~~~~~~~~~~~

Each direction of the fiber has a 4-bit epoch, chosen by its receiver. A unit
restarts its transmit session after its own reset, when ``fib_link_up``
rises, or when it receives a LINK_START with the RESET flag. It then sends
LINK_START every ``REPLAY_TIMEOUT`` core cycles until an ACK with START_ACK
arrives, and takes that ACK's epoch and free counts. A LINK_START that falls
due while a frame is being sent, or while an ACK is requested, follows that
frame or ACK. Only ACK frames are sent between LINK_STARTs, so each one
leaves ``REPLAY_TIMEOUT`` to ``REPLAY_TIMEOUT`` + 14 core cycles after the
one before, unless the receiver asks for a further ACK before it has left.
The longest delay comes from an ACK requested as the LINK_START falls due,
which starts 8 cycles after its request and then takes its frame. The
first LINK_START after a restart is due at once and can wait for the rest of a
HDR or DATA frame (see below). After its own reset a
unit first waits ``REPLAY_TIMEOUT`` cycles, in which it drops every frame it
receives, and only then sends its first LINK_START. Its LINK_STARTs carry the
RESET flag until its receiver has answered a LINK_START. ``REPLAY_TIMEOUT``
must exceed the fiber round trip by at least 512 core cycles, because a unit
first finishes the frame that it is sending (a payload wait of up to 256
cycles and a payload of up to 240) before it answers a LINK_START.

A receiver that takes LINK_START increments its receive epoch and answers
with an ACK with START_ACK. Its epoch field is the new epoch, ``ack_seq`` is
expected - 1, and it carries the free counts. The receiver keeps its expected
sequence number, which only its own reset sets to 0 (so ``ack_seq`` is then
255). Receive epochs run from 1 to 15 and then wrap to 1, and 0 means that no
LINK_START has been taken since reset. If the LINK_START carries the RESET
flag and the receiver's own transmit session is open, that session restarts
and forgets its unacknowledged frames, because the far unit has lost them. A
transmitter that is still starting forgets them too. Either numbers its next
frames from 0. A unit that has been reset answers a flagged LINK_START only
after it has sent its own first LINK_START, and an unflagged one only after
its own session has opened.

A START_ACK that answers a LINK_START with the RESET flag carries HALTED
when its sender held a context of an endpoint other than 0 as it took that
LINK_START. It has just halted those contexts (see Halted endpoints).

A sender that takes START_ACK frees its unacknowledged frames up to
``ack_seq`` and resends the rest from ``ack_seq`` + 1 under the new epoch,
as after a NAK. Sequence numbers therefore run on across a restart. If
``ack_seq`` + 1 lies outside the sender's window, the far receiver has been
reset, and the sender forgets its window and numbers new frames from
``ack_seq`` + 1.

Frames whose epoch is not the current receive epoch are dropped. ACKs whose
epoch is not the sender's current one are dropped, a sender that is starting
takes only a START_ACK that follows its own LINK_START of this start, and an
open sender drops a START_ACK.

Frames are delivered in order and never twice. No frame is lost while both
units run, including across a rise of ``fib_link_up``. A core reset of either
unit loses the frames that the reset unit held and those that its far
transmitter had not had acknowledged.

The first rule set repeated LINK_START every 64 cycles, restarted the far
transmitter on every LINK_START and forgot unacknowledged frames at every
restart. The message model showed three faults in it, and the rules above
replace it. With a round trip above 64 cycles the receiver answered two
LINK_STARTs with two epochs, and the sender opened with the older one, so
every frame was dropped. Two units restarting each other's transmitters never
settled. A link that only dropped and came back lost packets for which the
host had already received its ACK.

Receiver
~~~~~~~~

A HDR or DATA frame is accepted only if its CRC is good, its epoch is current
and its sequence number is the expected one, and then expected is advanced. A
DATA frame that ends with EDB is accepted in sequence, but its header and
payload are discarded. Any other frame is discarded, an ACK or LINK_START with
a bad CRC included. The first discard after progress sends an ACK with NAK and
``ack_seq`` = expected - 1, unless the discarded frame is a copy. A copy is a
HDR or DATA frame with a good CRC and the current epoch whose sequence number
lies 1 to 128 below expected. It was resent by a go-back-N round that is
already running, and a NAK for it would start another round over the frames
that follow it.

Outside a frame the receiver ignores every word but a start word, which opens
a frame. Inside a frame a start word, or any other word that is not a body,
idle or end word, ends the frame, and the frame is discarded. A start word then
opens the next frame. A frame that ends or breaks off right after its start
word is dropped as if it had not arrived, so it is neither counted nor
answered with NAK.

The receiver sends an ACK (``ack_seq`` = expected - 1, with the free slots
of its f2u buffer and the free entries of its header queue) as soon as it can
after a frame was accepted. With nothing new to acknowledge it asks for an
ACK 192 core cycles after its last ACK was sent, so on an idle link the ACK
frames start exactly 201 core cycles apart (the request cycle and the wait of
8 cycles below included), and never more than 256 cycles apart while the
transmitter is free. An ACK that falls due while the transmitter is sending
a frame follows that frame. The
transmitter starts an ACK no sooner than 8 core cycles after it was requested,
and lets a forwarded header and any ready HDR or DATA frame go first until the
ACK has waited 63 cycles, so that a header forwarded just after a frame was
accepted is not sent behind that frame's ACK.

Sender
~~~~~~

The free counts in an ACK give the receiver's room as of the frames up to
``ack_seq``. A DATA frame may start only while the advertised free slots less
the DATA frames sent after ``ack_seq`` is above zero, and a HDR or DATA frame
only while the advertised free headers less the frames sent after
``ack_seq`` is above zero. A session's first counts come from its START_ACK.
Header-only frames never wait behind a DATA frame that lacks a slot credit.

On a NAK, or when frames are unacknowledged and ``REPLAY_TIMEOUT`` core
cycles have passed since the last ACK that acknowledged a further frame (or
since the last replay), the sender resends every unacknowledged frame from the
oldest, in order, with headers from the u2f header queue and payloads from the
u2f banks. An ACK that acknowledges nothing new does not restart that timer.
The timer also starts when a frame is sent while none is unacknowledged.
An ACK frees the slots and header queue entries of the frames up to
``ack_seq``.

A lost or corrupted frame therefore costs one round, whether it was a HDR or
DATA frame or a frame of the other direction, because the receiver sends no
NAK for the copies (see Receiver). For example, a corrupted ACK frame makes
the far receiver send NAK while frames 40 to 43 are on their way to it. It
takes them, the sender resends 40 to 43 after the frame that it is sending,
the receiver discards those four copies without a NAK, and frame 44 and those
after it follow at the rate of before.

A DATA frame is sent while its payload is still arriving. It ends with EDB
when the payload ends bad or without any data, or when its length differs
from DataLength. If the payload has not begun to arrive 256 core cycles after
the frame's header was sent, the frame ends with EDB as well. The proxy then
treats that payload, when it ends, as a bad one, whatever its CRC, so the local
side is answered with a TP ACK with Retry = 1 and resends the packet, and
nothing that the far unit never received is acknowledged (see u2f headers).
For example, at the host side the host sends DPH 1 and starts its payload 320
words later. The DATA frame of packet 1 ends with EDB, the host gets TP ACK
with Retry = 1 and SeqNum 1 at the payload's end, and its resent packet 1 goes
out as a new DATA frame. A DATA frame with DataLength above 1,024 ends with
EDB.

A DATA frame with DataLength 0 has no payload words and owns no slot. Its
start and header words go out at once, and its end word waits until the proxy
reports the end of the payload (the CRC-32 of the empty DPP). It is END for a
good payload and EDB for a bad one, so the packet crosses once, when the local
side's resend after its TP ACK with Retry = 1 ends good. If the payload has
not ended 256 core cycles after the frame's header was sent, the frame ends
with EDB, as above. A replay of such a frame waits for nothing. It ends at once
with the end word of the frame's first sending, which is kept with the frame's
header queue entry, so a packet whose frame first ended with END crosses once
and one whose frame first ended with EDB does not cross at all.

Registers
---------

The AHB-Lite slave answers every transfer with zero wait states. HREADYOUT
is always 1 and HRESP always OKAY. A transfer is taken when HSEL, HREADY and
HTRANS[1] are high, so HTRANS[0] is not used and NONSEQ and SEQ are alike.
Registers are 32-bit words at the byte addresses below, decoded from
HADDR[11:2]. An unmapped address reads 0 and ignores writes, and a write to a
read-only register is ignored.

Register bits sit in the two low byte lanes only, so HWDATA[31:16] is not
used. A write with HSIZE of a word or more writes both low lanes. A halfword
write writes both when HADDR[1] is 0 and nothing when it is 1. A byte write
writes lane 0 at offset 0, lane 1 at offset 1, and nothing at offsets 2 and 3.
A read returns the whole word.

The slave decodes the address phase from the pins and loads HRDATA at the end
of it. A read therefore returns the value that a register holds at the end of
its address phase, including a write whose data phase falls in that cycle, so
a read right after a write to the same register returns the new value. A
written value takes effect at the end of the write's data phase. HRDATA keeps
the last value read while no read is in its data phase, and reads 0 after a
core reset.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 20 12 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x50525801
     - Block identifier
   * - 0x004
     - ``ROLE``
     - RW [0]
     - 0
     - 0 host side, 1 device side
   * - 0x008
     - ``CONTROL``
     - RW [0]
     - 1
     - Bit 0 enables the fiber transmitter. With 0 it starts no frame, so
       idle words follow the frame in progress.
   * - 0x00C
     - ``STATUS``
     - RO
     - live
     - Bit 0 USB link up (``usb_u0`` high and ``usb_recovery`` low), bit 1
       ``fib_link_up``, both synchronized and 0 while their lane is in reset.
       Bit 2 fiber session open, [7:4] transmit epoch, [11:8] receive epoch.
       Other bits read 0.
   * - 0x010
     - ``REPLAY_TIMEOUT``
     - RW [15:0]
     - 2048
     - Core cycles without a new ACK before go-back-N, and between
       LINK_STARTs. Must exceed the fiber round trip.
   * - 0x018
     - ``PREFETCH_DEPTH``
     - RW [1:0]
     - 1
     - 0 disables prefetch. 1, 2 and 3 act alike: the device side asks for
       the next IN packet after each good one while the prefetch pool has
       room.

Address 0x014 is unmapped. In release 1.0 it held ``USB_TIMEOUT``, the
core cycles without LGOOD before the USB transmitter resent its headers and
the longest wait for the partner's advertisement. PENDING_HP_TIMER has taken
over both (see Link timers and faults), and the USB link has no register.

Counters start at 0 after reset, count one-cycle events and saturate at
0xFFFFFFFF. They are read-only, and any write to a counter clears it,
whatever its data and size. The clear is done in the write's data phase. The
counter is loaded with 1 if an event is counted in that cycle and with 0
otherwise, so the events up to the cycle before are cleared and the event of
that cycle is kept. A counter read returns the events up to the cycle before
its address phase, without the event of the address phase itself. A read whose
address phase is the data phase of a write to the same counter returns 0, even
when an event makes the counter 1 in that cycle.

.. list-table:: Counters
   :header-rows: 1
   :widths: 10 26 64

   * - Address
     - Name
     - Counts
   * - 0x040
     - ``USB_HEADERS_RX``
     - Good USB header packets received, LMPs included. Good headers that
       are dropped while LRTY is awaited are not counted.
   * - 0x044
     - ``USB_CRC_ERRORS``
     - Header packets with a bad CRC-16 or CRC-5 or a K symbol inside (also
       while LRTY is awaited), link commands with no good copy, and payloads
       that end with DPPEND but fail their CRC-32. Sequence errors and other
       bad payload ends are not counted.
   * - 0x048
     - ``USB_LBAD_SENT``
     - LBAD sent, counted when the receiver finds the bad header. An LBAD
       that Recovery then cuts at the pins, or that is never sent because
       the link leaves U0 or has a link fault first, is counted too.
   * - 0x04C
     - ``USB_RETRIES``
     - LRTY sent, counted when the transmitter takes it, so also one that
       Recovery then cuts at the pins or drops. An LRTY still waiting at a
       restart of the USB link is dropped and not counted.
   * - 0x050
     - ``FIB_FRAMES_TX``
     - New HDR and DATA frames sent, replays excluded
   * - 0x054
     - ``FIB_FRAMES_RX``
     - HDR and DATA frames accepted
   * - 0x058
     - ``FIB_REPLAYS``
     - Go-back-N rounds
   * - 0x05C
     - ``FIB_ERRORS``
     - Fiber frames discarded (see Receiver). After a core reset every HDR
       and DATA frame is discarded and counted until the unit has taken a
       LINK_START, in the ``REPLAY_TIMEOUT`` wait too. A LINK_START or ACK
       that passes its checks is not counted, even when it is dropped.
   * - 0x060
     - ``NRDY_SENT``
     - TP NRDY sent to the local side
   * - 0x064
     - ``ERDY_SENT``
     - TP ERDY sent to the local side
   * - 0x068
     - ``CONTEXT_MISSES``
     - Headers that needed a context and found none free
   * - 0x06C
     - ``PAYLOAD_ABORTS``
     - Accepted USB payloads that ended bad or aborted, or began after their
       DATA frame had ended, and DPHs refused for a DataLength above 1,024

Resets
------

``core_rst_n`` is asserted asynchronously and released synchronously to
``core_clk``. While it is low, HREADYOUT is high and HRESP is OKAY, no AHB
transfer is taken, and no symbol port accepts a word. The USB transmitter
sends logical idle and SKP words (see Link rules), and the fiber transmitter
sends idle words. In the first cycle after ``core_rst_n`` rises the slave
takes an AHB transfer, and every register reads its reset value. A core reset alone resets the contexts, the
buffers' bookkeeping and the registers, and flushes both sides of every
crossing FIFO. It keeps the lane alignment and scrambler state. It sets the
USB link's header sequence numbers to 0 and empties the USB retry buffer (see
Link restart). After it, ``usb_recovery_req`` is asserted as given in Link
rules, and the long link opens a new session with LINK_START.

``pcs_rst_n`` is asynchronous and each lane releases it through its own
two-flop synchronizer, which ``scan_mode`` bypasses. While a lane is in
reset it takes no symbol word, and the transmit ports send idle (logical idle
on the USB port, idle words on the fiber port). A pcs reset alone resets the
lane logic and flushes both sides of the crossing FIFOs. The core sees both
links as down, drops partial headers and ends a partial payload as aborted.
It keeps its contexts, registers and slots, and the USB link's header
sequence numbers and retry buffer. When the lanes come back,
``usb_recovery_req`` is asserted as given in Link rules, and the long link
opens a new session because the synchronized ``fib_link_up`` rises again. The
first word after the lane's synchronized reset is released is taken as an
ordinary word.

The block has no input for a USB port reset. A hot or warm reset of either
unit's USB port is seen only through ``usb_u0`` and ``usb_recovery``, and the
USB link restarts as Link restart gives. Nothing of it is carried across the
fiber, and both units keep their contexts through it. A host that resets its
port and enumerates again would therefore find the device still at its old
address and the contexts at their old sequence numbers. The chip must reset the
far USB port as well and give both units a core reset.

What each reset does to ITPs in the final revision is given in section
Isochronous Timestamp Packets, Link events and resets.

Where requests meet
-------------------

The table lists every place where two requests can reach one address or
resource in the same cycle, and the outcome.

.. list-table:: Meeting points
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests
     - Outcome
   * - Context match port
     - A u2f header and an f2u header
     - The u2f header is matched first. The f2u header is matched in the next
       cycle at the earliest and sees the u2f header's update.
   * - Context, match and commit
     - A header match and a payload commit
     - A u2f header comes at least one cycle after ``pl_end``, so only an f2u
       header can be matched in a commit's cycle. It sees the committed value
       (bypass), and the commit's answer enters the answer queue ahead of the
       match's.
   * - Parking queue
     - A TP from the fiber and data of its device and endpoint that waits in
       a context queue or is parked
     - The TP is parked behind the data and leaves once that context's
       queue is empty and nothing older of it is parked.
   * - Context
     - A halt by a flagged LINK_START or a START_ACK with HALTED, and a
       header match in the same cycle
     - Both take effect. The context keeps the match's other updates and is
       halted as well. It drops the pending request, and at the device side
       the ask, prefetch and NRDY marks, even where the match, a commit or
       the idle-cycle scan set them in that cycle.
   * - Context
     - The mark of a standard request that resets sequence numbers and a
       header match of the same context in the same cycle
     - The context is marked. The match does not clear the mark.
   * - Context
     - The request timer's tick that ends a pending request and a header
       match of the same context in the same cycle
     - The request ends. A request that the match sets anew on a context
       without one is kept.
   * - Hold register
     - A parked packet whose context has room and a new f2u header
     - The parked packet is taken first. The new header waits in the fiber
       receiver.
   * - Parking queue
     - A new f2u DATA header and a parked packet of the same context
     - The new header is parked behind the parked packet, even when the
       context queue has room, so the packets of one endpoint join its
       queue in the order in which they arrived.
   * - Context, match and commit
     - A forwarded IN request matched in the cycle in which the commit of the
       same context asks the device (a prefetch or a retry)
     - The request sees the commit's ask and asks nothing.
   * - Slot pool
     - An ask at a commit (a prefetch, or the retry of a failed payload) and
       a request asked at an f2u header's match in the same cycle
     - The commit asks first. The request is asked in the same cycle only if
       the counts of the cycle before leave room for both, in the u2f slots,
       the far slot credit and the far header credit. Otherwise it waits as a
       pending request and is asked in a later idle cycle. A retry for which
       the counts leave no room at all is not asked at the commit and waits
       as a pending request of its own context.
   * - Answer queue
     - An answer from a match and a commit's answer
     - Both enter in the same cycle, the commit's first. An answer held back
       for resources is sent only in a cycle with no match and no commit.
   * - f2u slot release
     - Slots freed by a TP ACK and a slot freed by an LGOOD
     - Every release sets the slot's pending bit, and the buffer is given one
       pending slot a cycle, the lowest first. None is lost, because a slot
       is released at most once while it is held.
   * - f2u slot release
     - A free of a slot whose DPH waits in the answer queue, or has been
       taken by the USB transmitter and has not had its LGOOD yet, from a
       restart, a standard request's mark or a TP ACK
     - The pending bit waits until that DPH's LGOOD has arrived, and the
       slot is released after it. By then the payload's read has started,
       and the packet buffer holds the free until the read has ended (see
       the Slot free list rows below). The DPH therefore always leaves with
       its own payload. For example, the device sends ERDY for an OUT
       endpoint whose packet 0 waits, the resent DPH waits behind a packet
       of another endpoint, and the device's answer to the STATUS of
       ClearFeature(ENDPOINT_HALT) for that endpoint then marks it. The
       mark's free waits, packet 0 goes out with its own payload, and only
       then can the far unit's next DATA frame take the slot.
   * - Context allocation
     - Two misses in consecutive cycles
     - The first takes the lowest free index, and the second sees it taken.
   * - Bank
     - A payload write and a replay or transmit read
     - The write goes first, and the read waits one cycle.
   * - Slot free list
     - Two frees in one cycle, or a free and an allocation
     - Both frees take effect. A slot freed in a cycle can be allocated from
       the next cycle on.
   * - Slot free list
     - A free of the slot that is being read, on either free port of either
       buffer
     - The free is held and takes effect in the cycle after the read has
       ended by its last word, an abort or the start of a read of another
       slot. A new read of the same slot keeps it held. This covers every
       free, whether from an LGOOD, a TP ACK, the release of the retry buffer
       at a link restart, a dropped packet or the far unit's acknowledge, so
       a slot is never given to a writer while it is read. A free in the
       cycle of ``rd_start`` for its slot, or earlier, takes effect at once,
       so an owner must not free a slot that it is about to read.
   * - Header queue
     - A write on port A and a read on port B
     - They never address the same entry in one cycle, because an entry is
       read only for a replay of a frame whose header write has finished. On
       different entries their order is free.
   * - Counter
     - An AHB write in its data phase and a counted event in the same cycle
     - The counter becomes 1. The clear takes effect and the event of that
       cycle is kept.
   * - Counter
     - An AHB read in its address phase and a counted event in the same cycle
     - The read returns the value before that cycle's event. The event is
       counted.
   * - Counter
     - An AHB read in its address phase and a write to the same counter in
       its data phase
     - The read returns 0, even when an event in that cycle makes the
       counter 1.
   * - Register
     - An AHB write followed at once by a read of the same register
     - The read returns the written value.
   * - Register
     - An AHB write to ``REPLAY_TIMEOUT`` or ``PREFETCH_DEPTH`` while
       traffic flows
     - The new value is used from the next cycle. A running timer is compared
       against the new value.
   * - Core reset in mid-traffic
     - Packets in flight on both links
     - Partial packets are lost, and so are the headers in the USB retry
       buffer. The USB link comes back in order through a link
       initialization (see Link restart). The unit waits ``REPLAY_TIMEOUT`` cycles and opens a new session with a
       flagged LINK_START, and the far unit forgets the frames that it had not
       had acknowledged. In the first cycle after release an AHB transfer is
       taken.
   * - pcs reset in mid-traffic
     - Words in a lane and its crossing FIFO
     - The words are lost and a partial payload ends as aborted. The next
       word after release is taken. The USB link goes through Recovery, keeps
       its header sequence numbers and resends what the partner's
       advertisement does not cover, and the long link opens a new session.
   * - Bus interval index (final revision)
     - A host ITP taken and a boundary
     - A host ITP whose end word is at ``fib_rx_data`` 256 or more pcs_clk
       cycles before the boundary sets that boundary's index. One whose end
       word comes after the boundary sets the next. In between either may
       happen.
   * - Pending ITP (final revision)
     - An ITP not yet taken by the USB transmitter and the next boundary
     - No second ITP is generated. The pending one leaves stamped against
       the latest boundary.
   * - USB transmitter (final revision)
     - A pending ITP and other headers waiting to start
     - The ITP is taken first.

Fixed latencies
---------------

These are counted in the RTL, register by register. A latency runs from the
clock edge at which one register takes a word to the edge at which a later one
takes it, and a crossing is given as a range because it depends on the phase
of the two clocks. The header forwarding bound of 8 core cycles is the
specification's.

.. list-table:: Header path, u2f, with an idle fiber transmitter
   :header-rows: 1
   :widths: 22 48 12 18

   * - Stage
     - From, to
     - Clock
     - Cycles
   * - Receive front end
     - The input register takes the header's last word, to the edge that
       writes it into the receive crossing FIFO
     - pcs_clk
     - 4 (header on lane 0), 3 (lanes 1 to 3)
   * - Receive crossing
     - That write, to the start of the first core cycle that can read it
     - core_clk
     - 1 to 2
   * - Header forwarding
     - The start of that read cycle, to the edge that writes the frame's
       start word into the fiber transmit crossing FIFO
     - core_clk
     - 5 (6)
   * - Transmit crossing
     - That write, to the start of the first pcs cycle that can read it
     - pcs_clk
     - 1 to 2
   * - Transmit back end
     - That read cycle, to the edge at which the output register takes the
       start word for ``fib_tx_data``
     - pcs_clk
     - 1

The receive front end has four registers (input, descrambler, aligner and
FIFO write). For a header that starts on lane 0 the aligner closes the last
word only when the next word arrives, so the next valid word that is not a
SKP word must follow. Each SKP or invalid word in between adds a cycle.

The header forwarding latency counts the read cycle and the FIFO write cycle
both, as the specification does. It is five cycles: the read of the last word
into the receiver's register, the header check (``hdr_valid`` two cycles after
the read), the context match (``fwd_valid`` one cycle later), the frame stage
(the forwarding handshake) and the FIFO write one cycle after that. When the
read would bring ``hdr_valid`` closer than four cycles to the previous one,
the receiver holds it for one cycle, which gives 6. The receiver keeps
``hdr_valid`` at least four core cycles apart in this way.

At the pins the testbench sees the interval from the pcs_clk edge at which
the input register takes the header's last word (the edge after the word is
driven) to the edge at which the output register takes the frame's start word
(the edge before the word can be sampled). For a header on lane 0 with
forwarding latency L, that interval lies between 6 pcs_clk plus L + 1 core_clk
periods and 7 pcs_clk plus L + 2 core_clk periods. A testbench that subtracts
7 pcs_clk and 2 core_clk periods, divides by the core_clk period and rounds up
gets L when both crossings are near their longest and L - 1 otherwise, so the
largest value over a run with varied clock phases is L. A header on lanes 1 to
3 reads one pcs_clk period shorter.

.. list-table:: Other fixed latencies
   :header-rows: 1
   :widths: 62 14 24

   * - Path
     - Clock
     - Cycles
   * - Proxy, ``hdr_valid`` to ``fwd_valid``, the buffer's ``store`` and the
       local answer's ``tx_valid``
     - core_clk
     - 1
   * - Proxy, an f2u header taken from the fiber receiver (``frx_valid``
       with ``frx_ready``) to its match, or a parked packet taken back into
       the hold register to its match
     - core_clk
     - 1, or 2 when a u2f header takes the match port
   * - USB receiver, its word register takes a payload's end word from the
       crossing FIFO, to ``pl_end`` with the outcome in ``pl_good``
     - core_clk
     - 2
   * - USB transmitter, header taken from the proxy to its first word written
       into the crossing FIFO
     - core_clk
     - 3
   * - USB transmit lane, read cycle to the output register at
       ``usb_tx_data``
     - pcs_clk
     - 3
   * - USB transmit lane, extra wait of a DPH with a payload at the head of
       the lane (SKP word included)
     - pcs_clk
     - 20
   * - Fiber transmit lane, extra wait of a DATA frame's first payload entry
       at the FIFO head
     - pcs_clk
     - 6
   * - Fiber transmitter, a DATA frame's payload read starts once the slot
       holds this many words (or its write has ended)
     - words
     - 6
   * - Fiber receive lane, the input register takes an entry's second word
       (or the end word), to the edge that writes the entry into the crossing
       FIFO
     - pcs_clk
     - 1
   * - Fiber receiver, that write to the core's entry register
     - core_clk
     - 2 to 3
   * - Packet buffer, ``rd_start`` to the first ``rd_valid``, then one word
       a cycle (a bank collision adds one)
     - core_clk
     - 4
   * - Header queue, read request to ``hq_rd_valid``
     - core_clk
     - 6
   * - Header queue, write of one header (four words over port A)
     - core_clk
     - 4
   * - SRAM wrapper, request to read data
     - core_clk
     - 2

Known limitations
-----------------

These weaknesses of the RTL as built are known. None is covered by a
testbench run unless the run is named. Each item says why it is left as it
is. The first six need a link error or a reset, and none of them loses or
duplicates data in operation without either.

* A link fault stops the block's transmitter until ``usb_u0`` next rises
  (see Link timers and faults). The block can only ask for Recovery, so
  behind an LTSSM that does not answer ``usb_recovery_req`` its headers,
  LGOODs and LCRDs stay stopped, and the partner's headers stop as well once
  its credits are used. It is left so because Recovery belongs to the LTSSM.
  The testbench's LTSSM always answers, and the ``link_timeouts`` part of the
  ``recovery`` run gives it a partner that starts no Recovery of its own.
* A good header with an unexpected header sequence number is answered with
  LBAD, as Link rules give, and so is every later bad header. The USB 3
  specification's receive rules (chapter Link Layer, section Header Packet
  Flow Control and Error Recovery) send the port to Recovery for the first,
  and for the third header error in a row. A partner that follows the
  specification never sends such a header while the advertisement keeps the
  numbers in step, and the LBAD and the partner's own timers still end in a
  good state, so no header is lost or duplicated. The change would add two
  link faults to the receiver and was left out of this release.
* A link initialization is held in the lane until the core acknowledges
  it, and the acknowledge takes about 20 pcs_clk cycles to go there and
  back. A second link initialization whose rise of ``usb_u0`` reaches the
  pin within that time after the core has taken the first is taken as the
  end of Recovery. The LTSSM can't leave U0 and come back through Polling
  that fast, so this is left as it is. No testbench run makes this case.
* A core reset alone loses the USB link's header sequence numbers, but
  ``usb_recovery_req`` asks for Recovery, through which a USB 3 partner keeps
  its own. Unless the partner's numbers happen to match, its advertisement is
  then outside the block's window, and the block asks for Recovery again
  until the LTSSM brings the link up through a link initialization (for
  example after the host's warm reset of the port). The testbench's LTSSM
  answers the request after a core reset with a short Recovery followed by a
  link initialization.
* A forwarded IN request that the far unit drops, because it had no context
  for the endpoint and no far slot for the device's packet, is sent again
  only after the request timeout (see u2f headers), so the endpoint stalls
  for up to 71 us. A request cut by a reset of the far unit gets STALL in
  place of its ERDY (see Halted endpoints). A request that times out while
  its packet is still on the way is forwarded a second time. A far unit with
  a context for the endpoint asks its device nothing for it, and one without
  a context passes it to the device, which may then send the packet twice.
  The host side frees the second copy with the host's next TP ACK.
* After a START_ACK with HALTED the host side keeps its lost flag until the
  next core reset. An endpoint that is first used after that, even one that
  lost nothing, is answered STALL once and must be cleared by the host. The
  unit can't tell which endpoints the far unit held, so it halts them all.

The items below can occur in operation without a reset or a link error.

* The block sends no keepalive link command. In U0 the USB 3 specification
  (chapter Link Layer, section U0 of the LTSSM) has a port send LUP (from an
  upstream port, and LDN from a downstream port in later revisions) after
  10 us in which it sent nothing, and has a port go to Recovery when it has
  received no link command or packet for about 1 ms. On an idle bus the
  block sends only logical idle and SKP, so a partner with that rule goes
  through Recovery about every millisecond. Nothing is lost, because each
  restart follows Link restart, and received LUP and LDN are ignored as
  other codes. The fix is a 10 us timer that sends LUP at the host side and
  LDN at the device side, and a 1 ms receive timer as a further link fault.
  It was not made in this release, and no bench run idles that long.
* The block holds back LCRD while the proxy has too little room (see Link
  rules), and that lasts as long as the fiber is down or the far unit takes
  no frames. A USB 3 partner asks for Recovery once it has waited
  CREDIT_HP_TIMER (5 ms) for an LCRD. After the Recovery the block again
  sends only the credits that the same rule allows, so such a partner goes
  through Recovery about every 5 ms until frames move again, or every
  millisecond with the keepalive rule of the item above. Each of these
  Recoveries cuts a payload that the block is sending, which the transaction
  layer recovers (the host answers with Retry and the packet is resent). No
  header is lost or duplicated, since each restart follows Link restart.
  Returning the credits regardless would let the partner's headers overflow
  the proxy's queues. The testbench's partner keeps the timer, but no bench
  run holds an LCRD back that long, because 5 ms of simulated time for each
  period would take the bench past its time budget.
* A TP that waits behind a prefetched IN packet which the host never reads,
  for example a STALL that the device sends after the end of a transfer,
  waits until the host reads that endpoint again, and the prefetched packets
  keep their slots until then, up to the fourteen of the pool. The packet is
  the device's next data, and the host
  normally reads it with its next transfer. The proxy can't tell a packet
  beyond the end of a transfer from any other, because a transfer may end on
  a full packet, and a TP that overtook the packet would break the order of
  TPs behind data.
* A host's TP ACK with NumP = 0, which ends an IN transfer, is handled like
  any other request. The host side answers NRDY and forwards it, and the
  device side asks the device for the next packet with NumP = 1, which then
  arrives as a prefetch of the next transfer. A device that has no more data
  answers NRDY, which clears the ask. A device that answers nothing keeps
  its context asked, and one slot of each buffer out of the count, until
  its next DPH, or on endpoint 0 until its answer to the STATUS. The ask is
  kept, because the data that it brings answers the host's next request. The
  host side's pending request still ends with the request timer, which gives
  the host an ERDY.
* An IN context whose device has answered NRDY keeps one slot of each
  buffer out of the prefetch pool until the device's ERDY, a STALL or a
  halt, so that prefetch leaves room for the packet that the ERDY will ask
  for. Requests are not held back by it. A device that never sends ERDY
  lowers the prefetch pool by one until a core reset.
* At the host side an ERDY reserves room until the context's next DPH or
  TP ACK from the host. A host that answers the ERDY with neither, although
  USB 3 flow control has it answer, keeps the room of one packet from every
  other endpoint until it next sends on that endpoint or until a core reset.
  An IN context whose request has timed out waits for its ERDY like an OUT
  context, although the host answers it with a TP ACK that needs no room.
  Its ERDY therefore goes out only once a packet can be asked for, and while
  it waits, the DPHs of other contexts are answered NRDY. With room the wait
  ends in the next idle cycle. The ``answer_turns`` part of the ``prefetch``
  run shows an OUT endpoint moving again after such an ERDY, but no run
  measures that wait.
* Control transfers have few rules of their own. A SETUP, and the first
  packet of a data stage, restart the context of endpoint 0 (see Endpoint
  contexts). The stages of a control transfer share that context, so at the
  host side the SETUP's restart frees IN packets left from an earlier
  control read. An IN packet that is still on the fiber when the SETUP is
  matched, because the host gave up on a control read, joins the queue after
  the restart. If its SeqNum is 0, the host's next control read takes it as
  its first packet and gets the answer to the earlier request, and its own
  packet 0 waits behind it. Otherwise it is never read, and the device's
  answers to every later STATUS on endpoint 0 wait behind it, so those
  control transfers time out in their status stage. Endpoint 0 is never
  prefetched, so only an abandoned read leaves such a packet. The cure is to
  drop, at the device side, a device DPH on endpoint 0 that arrives while the
  context is not asked, and to drop at the host side f2u DATA for endpoint 0
  that no request waits for. It
  changes the rules of f2u headers and is not made in this release. The
  Setup flag marks the SETUP, but nothing in the headers tells the data stage
  from the status stage, and the proxy keeps no stage. The device's answer
  to a STATUS is therefore told apart only by its context's empty OUT queue.
  A late TP ACK for an OUT packet that has already left the queue is
  forwarded to the host as well, and a device's TP NRDY or ERDY in answer to
  a STATUS is not forwarded, so the host gets no answer to that STATUS.
  Keeping the stage needs a field in the context of endpoint 0, which
  changes the context fields and the match port of the plan, and is not
  made.
* Headers that the proxy builds carry Route String, Stream ID, Packets
  Pending and Host Error as 0 (see Header fields), because a context keeps
  none of them, while forwarded and delivered headers keep them. A
  device behind a hub at the device side would get the proxy's answers and
  rebuilt DPHs with Route String 0, which the hub keeps for itself, and a
  bulk endpoint that uses streams would get its answers, and the host its IN
  data, with Stream ID 0. The unit is therefore meant for a device attached
  directly at the device side, and endpoints with streams work only without
  a context. The host's Packets Pending does not reach the device in
  queued OUT packets or in the proxy's requests.
* A Delayed bit from the partner is dropped at the fiber, because frames carry
  DW0 to DW2 only. The far unit sets the bit by its own rule (see Delayed
  bit), so a header that the partner resent or held up reaches the far side's
  link without it unless the far unit resends it as well. Only an ITP gives
  the bit a meaning, and no ITP with a wrong delta goes out without it,
  because the base revision sets it in every ITP and the final revision stamps
  each ITP as it leaves. The one exception is the final revision's ITP that a
  write of ``ROLE`` catches after the transmitter has taken it (see the last
  item). Carrying the bit would take a flag in the frame, which changes the
  frame format, so it is left.
* Both units of a link must run the same release (see Frame format). A unit
  of release 1.0 and one of this release misread each other's headers, and
  nothing tells them apart. A version in the LINK_START's reserved flag
  bits, checked before a session opens, would stop such a link instead. It
  changes the session rules and is not made in this release.
* A zero-length DPH keeps its Setup and EOB/LPF flags, which its queue or
  parking entry holds. A SETUP to a halted control endpoint other than 0 is
  answered STALL like any other DPH of that endpoint, although USB lets a
  SETUP clear the stall of a control endpoint. At the device side a SETUP
  that arrives while older OUT packets of endpoint 0 still wait, because the
  host gave up on a control write, goes to the device after them. Both are
  left, since the proxy treats only endpoint 0 as a control endpoint and a
  flush would change the queue rules.
* At the device side a halted context restarts on any DATA frame with
  SeqNum 0 that did not sit in the parking queue. A frame that the host
  side forwarded before the host saw the STALL, and whose SeqNum happens to
  be 0, is therefore taken for the restart, and the host's own packet 0
  then follows it as a second packet. Only the host side knows which frame
  is the restart, and carrying that across needs a mark in the frame, which
  is a change of the frame format. The first proposal for it was reviewed
  and does not hold (the plan, section Restart flag on fiber frames), so it
  was not built, and no bench part reaches this case yet. The Setup flag
  does not settle it. It marks the SETUP with which the host clears the
  halt, but that SETUP goes to endpoint 0, and the restart frame is an
  ordinary data packet of the halted endpoint. Letting a halted context
  restart only after a SETUP to the same device has arrived would drop a
  stale frame that crosses ahead of the host's clear, but not one that
  follows an unrelated SETUP to that device within the same round trip, and
  it needs a mark in each context, so it is not made either.
* A restart drops nothing that arrives after it. An IN packet sent by the
  device side before its halt and still on the fiber when the host restarts
  the endpoint would join the restarted queue ahead of packet 0, and the
  host would then get NRDY for good. The reset rules make such a frame
  stale or drop it, and after a STALL the host restarts only once the STALL
  has passed, behind every packet that the device sent before it. No bench
  run has produced such a frame from the RTL.
* Contexts are released only by a core reset. Once ``EP_CONTEXTS`` endpoints
  have been seen, every further endpoint passes through without local
  answers and works only end to end, at the pace of the fiber round trip.
  A context's sequence numbers are what catch a repeated packet, and the
  headers carry no end of an endpoint's use, so no context is released
  earlier.
* A sustained stream of one endpoint misses line rate, which is 289 pcs_clk
  cycles for a 1,024-byte packet at the receiving USB port (the plan, section
  Line rate). Each packet waits for the partner's answer to the one before
  it. The device side asks its device for one IN packet at a time (NumP = 1)
  and sends it one OUT packet at a time, and the host side sends an IN packet
  only for the host's TP ACK that carries its SeqNum. That turnaround adds
  about 5 to 25 cycles to every packet. An IN stream across a long fiber also
  has only the fourteen slots of the prefetch pool, from a round trip of
  about 27 us, and an OUT stream the far slots that the idle contexts leave
  it (see Far slots of an OUT endpoint), from about 10 us, so each then waits
  for slots. The testbench's
  ``line_rate`` part measures both directions against a far unit model and
  fails on these figures, so it runs as a listed miss outside the twelve
  bench runs. The two-unit testbench gives the figures of two units, which
  the far unit model's answers, quicker than a device side's, make look
  better.
  Line rate needs bursts toward the device (NumP above 1, with a count of
  asked packets in each context) and the host's NumP honoured at the host
  side, and is not made in this release.
* After a STALL from the device on an OUT endpoint, the device side keeps
  the endpoint's queued packets, at most two, until the host clears the
  halt, while the host side counts none of them (see Far slots of an OUT
  endpoint). Until the ClearFeature(ENDPOINT_HALT) that normally follows, the
  slots kept for idle contexts can fall short by those two.
* Every context that holds no far slot keeps one (see Far slots of an OUT
  endpoint), so the more contexts a build has, the fewer far slots a lone
  OUT stream gets: 15 less ``EP_CONTEXTS`` when only its context is in use,
  and at least one. This build sets 8 and gives it 7. At 14 contexts and
  above the stream moves one packet a round trip until other contexts hold
  slots or belong to IN endpoints or endpoint 0, and above 15 the idle
  contexts outnumber the fourteen slots, so the first packets of fourteen
  held endpoints can take them all and a fifteenth endpoint waits for an
  ERDY, while control transfers keep their two. A reserve for every
  endpoint that may still appear is what lets held endpoints leave a slot
  to each of them, and sixteen slots can't give more.
* The longest run without a SKP word is 284 words, because a data packet is
  never split and waits up to 20 cycles before it starts. The plan first
  aimed at 160 words. No data is lost by it.
* The parking queue holds 16 entries, shared by f2u data packets and by TPs
  that wait for the data of their endpoint, and zero-length DATA packets and
  waiting TPs own no slot, so they can fill it when more of them are in
  flight than it has free entries.
* A unit has a descriptor map only for the device whose configuration
  descriptor it read last, and loses it with a core reset, after which the
  host does not read the descriptor again. A device with several
  configurations keeps a map only while SetConfiguration selects the one read
  last. Without a usable map a SetInterface marks the device's contexts
  loosely (see Endpoint contexts), and the proxy can't tell the interface's
  endpoints from the others by their numbers alone. An endpoint of the
  selected interface whose numbering has reached 0 by chance, with old
  packets still at the device side, is then not restarted, and those packets
  reach the device ahead of the new ones. At the device side a forwarded
  request with SeqNum 0 for an IN endpoint of another interface, sent while
  that endpoint's packet 0 is already on its way across, restarts the
  endpoint's context, and the device is asked for packet 0 again. A SETUP
  that finds no free context of endpoint 0 is passed on without being read.
* In the final revision the device side's bus interval boundaries are not
  locked to the host's. They keep the phase of the last pcs reset, so the
  device side's interval n starts anywhere up to one interval from the
  host's, and an index repeats or is skipped about once in 1,667 intervals
  at 600 ppm, as given in Isochronous Timestamp Packets, Index. The host's
  delta is not carried to the device.
* In the final revision the device side sends no ITP after a core reset until
  ``ROLE`` is 1 again and a host ITP has arrived, which takes at least one
  interval and the long link's new session.
* An ITP that the transmitter had already taken when ``ROLE`` went to 0 is
  resent with index and delta 0. No bench run reaches it.

The items below were found by reasoning or by probes outside the bench while
releases 1.3 and 1.6 were built, and are not mended. No bench run covers them.

* A LINK_START that falls due while an ACK frame is requested follows the
  ACK, and a new reason for an ACK during those two cycles keeps the request
  up, so a far unit that streams short frames can hold it off for as long as
  it streams.
* A fiber frame cut right after its start word is dropped without a count in
  ``FIB_ERRORS`` and without a NAK, and the replay timeout recovers it.
* When both resets are applied and the pcs reset ends first, the lane's
  Recovery request can bring a Recovery while the core is still in reset.
  The link restart rules apply to it, but no run makes the case.
* The block reads only the SubType of a received LMP, accepts every Port
  Configuration, does not time the partner's Port Capability, and answers
  once when two arrive before the first answer has been queued.
* The worst LGOOD delay in the bench is 292 pcs_clk cycles in the
  ``lgood_bound`` part, from eight rounds of random traffic, and 298 over the
  twelve runs. The bound of 320 is not derived with the LCRDs that may leave
  between the LGOODs ahead of it (design review, case R7).
* A timed-out IN context waits in the idle-cycle scan for room that it does not
  need, and other DPHs are answered NRDY while it waits.
* With two OUT endpoints sharing one free far slot, every packet goes through
  NRDY and ERDY, so the pair moves fewer packets than one endpoint alone.
* While the far unit sends no ACK frame, a replay round that lasts longer
  than ``REPLAY_TIMEOUT`` starts again before any new frame can leave, so a
  short timeout and several full frames in the window keep the sender
  replaying. Seen while release 1.6's bench was written, with five frames
  of 1,024 bytes and a timeout of 1,000 core cycles, and not looked into
  further.
* By reading the RTL, a device's ERDY asks through its own path and not
  through the credit test of the forwarded requests, so if it falls in the
  same cycle as a commit's ask, the far header credit may be counted once for
  two asks. Whether the two can meet was not checked.
