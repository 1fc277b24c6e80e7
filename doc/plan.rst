Sounding-PRX specification
==========================

The design
----------

Sounding-PRX (top module ``prx``) is the USB 3 link and protocol-proxy core
of a fiber extender chip in IHP SG13G2. The same block sits at both ends of the
fiber. Each copy runs a USB 3 link layer to its local host or device, answers
that side locally with ACK, NRDY and ERDY, and carries headers and data over
the fiber in its own frames, with sequence numbers, CRC-32 and go-back-N
replay. The ``ROLE`` register says whether a copy faces the host (host side)
or the device (device side).

Data flows in two directions. Direction u2f runs from the USB PHY on the west
edge to the fiber SerDes on the east edge, and f2u runs back. Every USB packet
is split into its header, which takes a short header path through the proxy,
and its data payload, which goes through a packet buffer. The block is built
flat as one level, because a partition boundary would cut the SRAM read paths,
which are the tightest in the design.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 16 10 58

   * - Instance
     - Module
     - Domain
     - Function
   * - ``u_usb_rx``
     - ``usb_rx``
     - pcs, core
     - Symbol alignment and descrambling (pcs), 32 to 64-bit gearbox,
       crossing FIFO, framing, CRC-5/16/32 checks, header sequence check,
       LGOOD/LBAD and LCRD requests
   * - ``u_usb_tx``
     - ``usb_tx``
     - core, pcs
     - Header sequence numbers, four-header retry buffer, LCRD credits, link
       commands, DPP with CRC-32, crossing FIFO, 64 to 32-bit gearbox, SKP
       insertion, scrambler
   * - ``u_fib_rx``
     - ``fib_rx``
     - pcs, core
     - Gearbox, crossing FIFO, frame CRC-32 and sequence checks, ACK and NAK
       requests
   * - ``u_fib_tx``
     - ``fib_tx``
     - core, pcs
     - Frame build with sequence numbers and CRC-32, ACK and NAK frames,
       go-back-N replay from the packet buffer, crossing FIFO, gearbox
   * - ``u_buf_u2f``, ``u_buf_f2u``
     - ``packet_buffer``
     - core
     - Four 512x64 banks and one 512x32 header queue each, slot allocation,
       slot release on acknowledge
   * - ``u_proxy``
     - ``proxy_engine``
     - core
     - Endpoint contexts, local ACK, NRDY and ERDY, prefetch, burst sequence
       numbers
   * - ``u_regs``
     - ``ahb_regs``
     - core
     - AHB-Lite register slave for role, timeouts and counters

What is seen at the pins and registers, including every frame format and
protocol rule, is specified in the Sounding-PRX interface document. This
document gives the structure, sizes, margins, floorplan and clocking.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 22 46

   * - Clock
     - Period
     - Setup uncertainty
     - Clocks
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - 0.261 ns (3%)
     - All core logic, the ten SRAMs and the AHB-Lite slave
   * - ``pcs_clk``
     - 8.000 ns (125 MHz)
     - 0.240 ns (3%)
     - The four symbol lanes at the west and east edges

The two clocks are asynchronous to each other. Hold uncertainty is 50 ps, and
cells and nets carry 5% OCV. Every crossing goes through a crossing FIFO with
Gray-coded pointers or a two-flop synchronizer, and each such path is limited
to one pcs_clk period of delay.

There are two modes. In functional mode both clocks run at speed with
``scan_mode`` and ``scan_en`` low. In shift mode both clock pins carry the
25 MHz shift clock (40 ns, 1.2 ns setup uncertainty) in phase and are timed as
one clock, with ``scan_mode`` and ``scan_en`` high. Full scan uses eight
chains whose lengths differ by at most one flop. A chain passes from one
clock domain to the other only through a lockup latch. Clock gates take
``scan_en`` as their test enable.

Each domain has its own reset, and every flop resets asynchronously, active
low, except pure datapath registers that load under a valid.

``core_rst_n`` is the AHB-Lite HRESETn. The chip's reset controller asserts it
asynchronously and releases it synchronously to ``core_clk``, so the core
domain uses it directly and its recovery and removal are timed like an AHB
input (4.8 ns). A core reset alone clears all core state: the packet buffers'
bookkeeping, the endpoint contexts, the registers and the core side of every
crossing FIFO. The pcs side of each crossing FIFO is flushed too (see below).
The pcs-side symbol alignment and scrambler state is kept. After the reset
the USB link starts from header sequence number 0 with an empty retry buffer
and requests Recovery (``usb_recovery_req``). A USB 3 partner keeps its own
numbers through Recovery, so the two sides agree again only after a link
initialization (see the specification's Known limitations). The long link
opens a new session. In the first cycle after ``core_rst_n`` rises the AHB
slave takes a transfer, because it decodes the address phase from the pins
straight into its registered HREADYOUT and HRDATA.

``pcs_rst_n`` is asynchronous and is released at each lane through a
two-flop reset synchronizer, which ``scan_mode`` bypasses so that the reset
pin controls every flop during shift. A pcs reset alone resets the lane
logic and flushes both sides of the lane's crossing FIFOs. The core sees the
link as down, drops or aborts any partial packet, and keeps its endpoint
contexts. The transmit ports send idle until the reset ends. A lane's first
cycle after its synchronized reset is released is an ordinary idle cycle, and
it takes symbols from the next word on.

While a domain is in reset no port behind it accepts a transfer.

Each crossing FIFO passes the reset of each side to the other. A flop on each
side is cleared by that side's reset and set one edge after it ends, and it
feeds the reset synchronizer on the far side. The path into the far
synchronizer therefore starts at a clock edge and not at ``core_rst_n``, which
arrives 4.8 ns into the cycle. Either reset flushes both sides, and the far
side is released one near-side edge later than it would be from the pin. In
scan mode both sides take their resets straight from the pins.

The falling-edge launch registers in front of each SRAM leave reset one
rising edge after ``core_rst_n`` rises, released by a rising-edge register in
the wrapper. Taken straight from the pin, ``core_rst_n`` would leave them
about 1.9 ns short of recovery, because the falling edge follows it by less
than half a period. The first request after the reset is launched on the
falling edge after that register is released, so no request is lost. In scan
mode the launch registers bypass that register and take ``core_rst_n``
directly, so that the reset pin controls every flop during shift.

Data flow
---------

In direction u2f a USB packet enters at ``usb_rx_data`` on the west edge. The
receive lane aligns and descrambles the symbols in the pcs domain, the gearbox
packs two 32-bit words into one 64-bit core word, and the crossing FIFO brings
it into the core domain. There the framer separates headers from payloads and
checks their CRCs and header sequence numbers. A header goes to the proxy,
which matches it against the endpoint contexts, decides the local answer and
forwards it to the fiber transmitter. A payload is written into a slot of the
u2f packet buffer, and the fiber transmitter reads it back as it is written
(cut-through). The slot stays allocated until the far unit acknowledges the
frame, so the banks are also the replay store.

Direction f2u is the mirror image. The fiber receiver checks each frame and
stores a DATA frame's payload in a slot of the f2u buffer. It hands the
frame's header to the proxy only once the whole frame has passed its CRC
(store and forward). The proxy then has the USB transmitter send the header
and stream the payload from the slot. The slot is freed when the local USB
partner acknowledges the data.

A header travels from the USB receive FIFO to the fiber transmit FIFO without
waiting in the header queue. It is written into the queue in parallel for
replay.

Sizes and margins
-----------------

Line rate
~~~~~~~~~

Every symbol port carries one 32-bit word per pcs_clk cycle, which is
500 MB/s. A 1,024-byte payload is 256 words and takes 256 pcs_clk cycles
(2.048 us). In the core a 64-bit word per 115 MHz cycle is 920 MB/s, so the
core datapath has 1.84 times the line rate. That headroom covers a bank
collision, a replay read sharing a bank with a write, and the cycles in which
the framer handles headers and link commands.

A full data packet takes 264 words on the USB link (a 5-word header packet,
then DPPSTART, 256 payload words, the CRC-32 word and DPPEND). On the fiber
the same packet is a 262-word DATA frame (start word, 3 header words, 256
payload words, CRC word and end word). The fiber therefore keeps pace with the
USB link for u2f data and has a little room left for the ACK frames of the
other direction.

For a sustained bulk stream, line rate is counted at the USB port that
receives the stream, where the framing around each packet adds to its 264
words. The unit's transmitter holds a data packet at the head of the lane
until the crossing FIFO behind it is full, or for at most 20 cycles, and that
lead-in holds a SKP word. The partner answers every data packet with a header
(the host's TP ACK that asks for the next packet, or the device's TP ACK),
which the unit answers with LGOOD and LCRD, two link commands of 2 words each
that go out between data packets. By the end of a data packet more than 152
words have passed since the lead-in's SKP word, so one more SKP word goes out
at the next packet boundary. Counted with the whole lead-in, a stream
therefore needs

  264 + 20 + 1 + 2 + 2 = 289 pcs_clk cycles

for each 1,024-byte packet at the receiving port, which is 443 MB/s of
payload. In a stream whose next packet is always ready the lead-in is
shorter. The transmitter takes the next data packet once the crossing FIFO
holds nothing but link commands, its header crosses while the SKP word and the
LGOOD and LCRD go out, and the FIFO behind it is full about 12 cycles after it
reaches the head of the lane. Such a stream takes about 282 cycles a packet.
Any header that the unit sends between the packets, such as an NRDY or an
ERDY, adds its 5 words to this. The testbench holds a stream of one endpoint
in each direction to 289 cycles, on a short fiber and on one with a round
trip of 32 us, and an OUT stream of four endpoints at the device side as well.

Packet buffer
~~~~~~~~~~~~~

Each direction has four 512x64 single-port banks and one 512x32 two-port
header queue. The banks hold 4 x 512 x 8 bytes = 16 KiB, which is sixteen
1,024-byte slots, a full 16-packet burst. A slot is 128 words, and word
``index`` of slot ``slot`` lies in bank ``index[1:0]`` at bank address
``{slot, index[6:2]}``. Consecutive words therefore go to consecutive banks,
and a writer and a reader meet on one bank only now and then. On such a
collision the write goes first and the read waits one cycle. The writer
needs at most 0.54 words per core cycle at line rate and the reader the same,
so each bank is busy at most about 27% of the cycles. The bit-mask pins are
tied high, since every write is a whole word.

The header queue holds 128 headers of four 32-bit words (512 words). Port A
writes a header over four cycles and port B reads.

Sixteen slots keep one endpoint's burst of 16 packets unacknowledged on the
fiber. At the host side the OUT endpoints other than 0 share 14 of the far
slots, and every context that holds none keeps one of them in reserve for its
first packet, so that endpoints whose devices hold them, however many, leave
a slot to every other endpoint and two to endpoint 0 (interface, section Far
slots of an OUT endpoint). A lone OUT stream therefore has 14 slots less the
contexts that hold none, which is 7 with 8 contexts of which only the
stream's is in use. Two slots of each buffer are kept for traffic that is not
prefetched, and prefetch draws on the other fourteen. The slots also bound the fiber round trip at
which a stream keeps its rate. A slot of an IN stream comes back one round
trip plus about 940 cycles after it was taken (the DATA frame, the host's read
and the wait for the next ACK frame), so the fourteen slots of the pool carry
a stream at 309 cycles a packet up to a round trip of about
14 x 309 - 940 = 3,380 pcs_clk cycles, or 27 us, which is roughly 2.7 km of
fiber. An OUT stream's slot comes back one round trip plus about 850 cycles
after it was taken, so its seven slots carry it at 302 cycles a packet up to
a round trip of about 7 x 302 - 850 = 1,264 cycles, or 10 us. A longer fiber
works at a lower rate.

SRAM macros and outline
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Macros (sizes from the kit's LEF views)
   :header-rows: 1
   :widths: 40 10 22 28

   * - Macro
     - Count
     - Size
     - Area
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - 784.48 x 191.34 um
     - 150,102 um2 each, 1,200,819 um2 in all
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - 685.49 x 219.77 um
     - 150,650 um2 each, 301,300 um2 in all

The macros take 1.502 mm2. Utilization is counted as standard-cell area
(fill excluded) over the core area less the macro area. The base revision is
estimated at 30,500 instances and about 0.75 mm2 of cells. At 50% the cells
need 1.50 mm2, so the core is about 3.00 mm2. A rectangle 1.5 times as wide
as it is tall then measures sqrt(1.5 x 3.00 mm2) = 2.121 mm by 1.414 mm.

The floorplan fits that estimate. Two banks side by side with a 60 um gap are
1,629 um wide, which leaves two side columns of about 246 um. The five macro
rows are 4 x 191.34 + 219.77 = 985 um tall, which leaves about 429 um for the
two register bands and the header channel. The placeable area is then about
0.70 mm2 in the side columns, 0.70 mm2 in the bands and channel, and
0.10 mm2 in the spine and beside the header queues, or about 1.50 mm2 in
all.

The final revision adds about 2,500 instances (Isochronous Timestamp Packet
regeneration) in the same outline, which brings utilization to about 54%.
The figure is derived under Final revision below, from the base netlist as
placed.

The synthesis replaces the estimate. The instance count and cell area below
are from the first synthesis at 8 contexts (commit ``435d35d``), the outline
and columns from the frozen layout of run base3.

.. list-table:: Outline from the synthesis at RTL freeze
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Estimate
     - First synthesis
   * - Instances (base)
     - 30,500
     - 42,677
   * - Standard-cell area
     - 0.75 mm2
     - 0.85 mm2
   * - Core outline at 50%
     - 2,121 x 1,414 um
     - 2,351.52 x 1,561.14 um
   * - West column width
     - 246 um
     - 410.4 um
   * - East column width
     - 246 um
     - 311.8 um
   * - Cells per endpoint context
     - not estimated
     - about 400

The first full synthesis gave 45,600 cells at ``EP_CONTEXTS`` = 16 and
42,677 at 8, with 0.85 mm2 of cells at 8 (run record First full synthesis and
the endpoint context count). A trial synthesis of the proxy alone gave 6,032
cells at 8 contexts, 8,949 at 16 and 12,460 at 24, so each endpoint context
costs about 400 cells. This build therefore sets ``EP_CONTEXTS`` to 8, the
setting in the accepted range of 8 to 24 that comes nearest the planned
30,500 instances, and eight bulk endpoints can be prefetched at once.

The proxy fixes made before RTL freeze bring the proxy alone to 7,695 cells
at 8 contexts (trial synthesis of the frozen proxy), 1,663 more than before.
A context still costs about 400 cells. At freeze the parking queue held
eight f2u data packets at about 100 cells an entry, or about 800, and the rest
went to the other fixes (a release bit per f2u slot, the asked flag and the
room checks before LCRD). The queue now has 16 entries, one for each f2u
slot, which by the same figure adds about 800 cells. That is an estimate, as
the queue of 16 has not been synthesized. At 16 contexts the proxy would take about 10,900 cells
and at 24 about 14,100, so 8 is still the setting nearest the plan.

The second review's changes (halted endpoints, TPs that wait in the parking
queue, the HALTED flag) brought the whole block from 39,514 to 40,401
synthesized cells and 10,294 registers (run base7). In the frozen outline
the placed cells then take 50.7% of the core less the SRAMs.

The block is still larger than planned. The estimate undercounted these
parts:

* the four variable-end CRC-32 networks (USB receive and transmit, fiber
  receive and transmit) of about 2,200 cells each, since every byte count
  from 1 to 8 has its own XOR network,
* the four crossing FIFOs, eight entries deep and 68 to 76 bits wide, all in
  flops,
* the USB transmitter's retry buffer of four headers,
* the twelve 32-bit saturating counters.

Placed size
~~~~~~~~~~~

The estimate of 30,500 instances (33,000 for the final revision) left out
what layout adds, which is about a quarter of the placed cells. At
``EP_CONTEXTS`` = 8 the base netlist of the second review synthesized to
40,391 standard cells and ten SRAMs, and run base7 placed and routed it as
53,614 standard cells, fill aside. The flow with the planned reset and
scan-enable trees and split tie cells placed the same netlist as 51,049 (run
flow-dist-5). The link restart and the proxy's data-path fixes then brought
the base to 42,928 synthesized and 53,510 placed cells (run base9), and the
final revision to 43,820 and 56,098 (run final1). The planned size is
therefore about 43,000 cells from synthesis and 53,500 placed for the base
revision, and about 43,800 and 56,100 for the final one. ITP regeneration
took 892 of the 2,500 synthesized instances reserved for it. Release 1.1 (the
header fields, the link timers and the held free) brought the base to 43,326
synthesized and 55,009 placed cells (run base12), and the final revision to
44,383 and 56,417 (run final13). Base12 placed at 52.6% of the core less the
SRAMs, close to the floorplan check's 53%, which left no room for spare cells.
For release 1.2 the flow plans the rest of the core reset, builds the
scan-enable trees and the clock trees smaller and delays the pcs_clk root (run
record Area recovery of the base layout and the core reset's branch to the
crossing FIFOs). The same base netlist then places as 53,774 standard cells and
1,125,558 um2, 51.9% (run area12). Release 1.5 synthesizes to 47,020 cells
and places 58,250 beside the 1,586 spare cells, 55.3% (run 15-base4), and
the final revision to 48,287 and 59,337, 56.2% (run 15-final2).

.. list-table:: Cells that layout adds, by kind (final DEF)
   :header-rows: 1
   :widths: 28 10 10 10 10 10 22

   * - Kind
     - base7
     - flow-dist-5
     - base12
     - area12
     - base13
     - Step
   * - Repair buffers and inverters
     - 9,462
     - 5,430
     - 6,549
     - 6,019
     - 6,067
     - placement, global route and ECO repairs
   * - Reset and scan-enable trees
     - 0
     - 2,050
     - 2,084
     - 2,111
     - 2,119
     - reset and scan-enable trees
   * - Clock tree buffers
     - 2,725
     - 2,764
     - 2,761
     - 2,174
     - 2,815
     - clock tree, route
   * - Tie cells
     - 2,187
     - 1,396
     - 1,406
     - 1,406
     - 1,411
     - placement, reset and scan-enable trees
   * - Hold buffers and delay cells
     - 1,204
     - 1,347
     - 1,387
     - 1,396
     - 580
     - clock tree, route and ECO stages
   * - Port buffers and their hold cells
     - 232
     - 233
     - 231
     - 232
     - 232
     - placement
   * - Cells restructured by the repairs
     - 477
     - 101
     - 1,015
     - 418
     - 601
     - placement and later
   * - Lockup latches, SRAM clock delays, antenna diodes
     - 21
     - 21
     - 26
     - 24
     - 23
     - scan stitching, route and ECO stages
   * - Synthesized cells taken out by the repairs
     - -3,085
     - -2,684
     - -3,776
     - -3,332
     - -3,529
     -
   * - Added in all
     - 13,223
     - 10,658
     - 11,683
     - 10,448
     - 10,319
     -

In base7 about 2,600 of the repair buffers, 2,122 of them on ``scan_en``
alone, split up the scan enable and the core reset net by net, mostly as
``buf_1`` and ``inv_1``, and 1,451 more carried the one tie-high cell of the
7,917 reset-less flops under the fanout limit. The tied SRAM pins (the BIST
inputs, the bit masks and the delay pins) got a tie cell each, about 2,170 in
all. The flow now plans the scan enable and resets as trees (section Reset
and scan-enable trees), and cuts each tie net of 16 pins or more into groups
of at most eight nearby pins with a tie cell each. The run record Reset and
scan-enable trees, correlation with sign-off and the cells of the layout
gives the count by master.

In base12 the clock trees were the largest kind, 54,082 um2, and a third of
their leaves drove four registers or fewer. Their clusters may now span
200 um and their leaves may be ``sg13g2_buf_2``, which brings them to 46,445 um2
in run area12. The scan-enable trees take ``sg13g2_buf_8`` above their leaves
(26,677 um2 for all trees against 31,097 um2). With the spare cells the hold
cells came to 2,039, 1,113 of them on scan links, and the base with its spares
placed at 53.1% (run scan0). Once the chains follow the clock trees (section
Clocking) there are 1,164 hold cells, 262 of them on scan links, and the base
places at 52.7% with its spares and 51.8% without (run scan2). The repair
buffers stay at about 6,000, of which the fanout limit alone needs 2,720 on
the wide multiplexer selects, and they are what is left to recover.

The base layers of release 1.2 (run base13) add sg13g2_buf_4 clock tree
leaves (section Clocking) and setup repairs on the global routes that only
size cells up (run record Frame CRC paths of the fiber transmitter). The
second costs about 4,000 um2 of repair buffers, so the base places 53,645
cells of its own, 1,125,723 um2 or 51.9% of the core less the SRAMs, and
55,231 with the 1,586 spare cells (52.9%). The final revision places 57,824
of its own and 59,410 with the spares (54.0% and 55.0%, run final14).

Timing margins of the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times every corner on one extraction with the kit's rules and scales
its capacitance by 1.12 at the slow corner and 0.88 at the fast one, with the
platform's cell Liberty, an older revision than the kit's. The flow does the
same from placement on. Its wire estimates and the ECO's extraction carry the
corner's scale, it reads the same Liberty files, and its vias keep the
technology LEF's resistance, as sign-off's do, where the platform's RC file
sets a tenth of it. On one layout (run flow-dist-5) the flow's slack of the
worst 20 endpoints of each mode and path group then matched sign-off's within
0.12 ns on average and 0.14 ns at most, and within 0.02 ns where the slack is
small. The flow therefore keeps no margin for the difference. The margins that
remain cover what the flow's estimates leave out: 0.10 ns of hold and 20% of
each slew and load limit on global routes, where detailed routes run longer,
and 0.05 ns of setup and hold in the ECO, which leaves the routed database
once.

SRAM read timing
~~~~~~~~~~~~~~~~

Every SRAM read is captured in a register in its wrapper (``sram_bank`` or
``sram_header_queue``) with no logic between the data-out pin and that
register. The core_clk period less setup uncertainty is 8.695 - 0.261 =
8.434 ns.

.. list-table:: SRAM read budget at the slow corner
   :header-rows: 1
   :widths: 30 25 25 20

   * - Macro
     - Clock to output
     - With 5% OCV
     - Left for wire and setup
   * - 512x64 bank
     - 6.42 to 6.56 ns
     - 6.89 ns
     - 1.54 ns
   * - 512x32 header queue
     - 6.56 to 6.86 ns
     - 7.20 ns
     - 1.23 ns

The capture register must therefore sit within a few rows of the macro's pin
edge, and the SRAM clock pin must never lag its capture registers. The clock
tree balances them and lets the SRAM clock lead by at most 0.2 ns, which adds
to the read budget.

SRAM write and input timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM inputs need up to 1.05 ns of hold on data and 0.97 ns on address at
the slow corner, at real slews. Padding those nets from rising-edge registers
would take about 760 delay cells at the pin edges. Instead the address, data
and enables are launched from falling-edge registers in the wrapper. Hold
then has half a period (4.35 ns) less the hold requirement, about 3.3 ns of
margin. Setup has the other half period, 4.35 ns, less the register's clock
to output, the wire and the SRAM setup, which leaves about 2.4 ns. The
capture and launch registers, about 140 per bank, sit in three or four cell
rows along each macro's pin edge.

Header forwarding latency
~~~~~~~~~~~~~~~~~~~~~~~~~

A header with an idle fiber transmitter takes at most 8 core cycles from the
cycle in which its last word leaves the USB receive crossing FIFO to the cycle
in which the first word of its frame is written into the fiber transmit
crossing FIFO. The budget is spent as follows.

.. list-table:: Header latency budget
   :header-rows: 1
   :widths: 8 32 22 38

   * - Cycle
     - Stage
     - Placed in
     - Note
   * - 1
     - Register
     - West column
     - Last header word from the crossing FIFO
   * - 2
     - Header check
     - West column
     - CRC-16, CRC-5 and header sequence number
   * - 3
     - Wire stage
     - West column to centre
     - About 1.2 mm, 0.7 ns of buffered wire
   * - 4
     - Arbitration
     - Header channel
     - Kept so that an f2u header never delays the u2f stream
   * - 5
     - Context match and update
     - Header channel
     - One cycle, see Endpoint contexts
   * - 6
     - Frame build
     - Header channel
     - Start word and header words
   * - 7
     - Wire stage
     - Centre to east column
     - About 1.2 mm, 0.7 ns of buffered wire
   * - 8
     - FIFO write
     - East column
     - First frame word into the crossing FIFO

Each 1.2 mm leg is short enough to share a cycle with its logic, so the RTL
may merge a wire stage into the stage beside it. The RTL does so for both
legs and needs no arbitration cycle, because the u2f header goes straight to
the match port. It takes five cycles: the read into the receiver's register,
the header check, the context match, the frame stage and the FIFO write, or
six when the receiver spaces two headers apart. The stages and the conversion
from the pins are given in the Sounding-PRX interface document, section Fixed
latencies.

The testbench's latency run sends 60 headers and moves an f2u frame from
about 110 ns before to 130 ns after each one, so that some f2u headers reach
the match port in the same cycle as the measured header. Its worst figure is
5 core cycles over the 43 samples with an idle fiber transmitter, and 7 over
all 60 samples, f2u headers at the match port included (run ``latency`` at
the frozen RTL). The two extra cycles come from the ACK that each accepted
f2u frame asks the fiber transmitter to send. The transmitter starts an ACK
no sooner than 8 core cycles after its request, and then lets forwarded
headers and ready frames go first, so only an ACK that has already started
delays a header. Without that deferral the worst was 13 cycles.

u2f headers arrive at most one every 4.6 core cycles (a 20-symbol header
packet is 5 pcs_clk words, 40 ns), so an f2u header that loses the match port
to a u2f header waits one cycle at most for it. The RTL meets that bound. An
f2u header is matched at most one cycle after the fiber receiver hands it to
the proxy, and whatever it must then wait for, room toward the USB
transmitter or room in its context's queue, it waits for behind the match, in
the answer queue or in the parking queue.

Floorplan
---------

The floorplan follows the data. u2f data crosses from west to east along the
north half and f2u data crosses back along the south half, each beside its own
banks. Headers cross in a channel in the middle, where the proxy sits.

.. list-table:: Rows from north to south
   :header-rows: 1
   :widths: 16 58 26

   * - Row
     - Contents
     - Orientation
   * - 1
     - u2f banks 0 and 1 at the north edge, split by a 60 um centre gap
     - R0, pins down
   * - Band A
     - u2f capture and launch registers, bank write and read pipelines
     -
   * - 2
     - u2f banks 2 and 3
     - MX, pins up
   * - Header channel
     - Proxy engine, register file, header paths
     -
   * - 3
     - f2u header queue (west half), u2f header queue (east half)
     - MX, pins up
   * - 4
     - f2u banks 2 and 3, backs to row 3
     - R0, pins down
   * - Band B
     - f2u capture and launch registers, bank pipelines
     -
   * - 5
     - f2u banks 0 and 1 at the south edge
     - MX, pins up

Rows 1 and 2 face each other across band A, and rows 4 and 5 across band B,
so every bank's pins open onto the band that holds its registers. The header
queues face the header channel. A column of about 246 um along the west edge
holds the USB link and one along the east edge holds the long link. Their
widths follow from the units' synthesized areas.

The macros block Metal1 to Metal4, so no vertical route crosses them. Every
vertical connection runs in a side column or in the spine. The centre gaps of
the rows line up into a 60 um spine that carries the clock and reset pins and
their trunks from the north edge down to the header channel.

.. list-table:: Pins
   :header-rows: 1
   :widths: 14 20 12 54

   * - Edge
     - Group
     - Pins
     - Placement
   * - West
     - USB receive
     - 39
     - Upper half, next to band A
   * - West
     - USB transmit
     - 37
     - Lower half, next to band B
   * - East
     - Fiber transmit
     - 36
     - Upper half, next to band A
   * - East
     - Fiber receive
     - 38
     - Lower half, next to band B
   * - North
     - AHB-Lite
     - 86
     - Above the west column, with the slave's pin logic at the north end
       of that column
   * - North
     - Scan
     - 18
     - Above the east column
   * - North
     - Clocks and resets
     - 4
     - In the spine at the centre

Side pins are on Metal3 and north pins on Metal2, the kit's horizontal and
vertical routing layers next to the cells.

Signals are routed on Metal2 to Metal5, with Metal1 inside the cells. The
power grid has Metal1 rails along the cell rows, horizontal Metal5 straps
that also cross the SRAMs' vertical Metal4 supply pins, and vertical
TopMetal1 straps, which are the block's supply pins. TopMetal2 belongs to the
chip. Static IR drop is computed with feed points where the chip's TopMetal2
straps would cross the TopMetal1 straps, at the pitch given in the
integration notes. The 2% limit per rail is the block's share, and the chip's
own drop above TopMetal1 adds to it.

.. list-table:: Power grid (``flow/pdn.tcl``)
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Width and pitch
     - Result
   * - Metal1 rails
     - 0.44 um, on every cell row (3.78 um)
     - grid check passed (run base7, sign-off base7-whole)
   * - Metal5 straps
     - 1.0 um over the cells and 2.2 um over the SRAMs, at 22.68 um,
       horizontal
     - cross the SRAMs' Metal4 supply pins
   * - TopMetal1 straps
     - 4.0 um at 75.6 um, vertical, the block's supply pins
     - 31 straps of each net
   * - Static IR drop, VDD and VSS
     - 2% of the supply, fed at the TopMetal2 crossings
     - VDD 0.061% (0.73 mV), VSS 0.036% (0.43 mV) at 35.2 mW, typical
       corner (run base7, sign-off base7-whole)

Clocking
--------

Both clock roots are at the north centre. The ``core_clk`` trunk runs down
the spine to the header channel and branches east and west along the bands
and the channel. The SRAM clock pins are balanced with their capture
registers, and each SRAM clock may lead its registers by at most 0.2 ns but
never lag them. The falling-edge launch registers in the wrappers are on the
same branch.

The ``pcs_clk`` trunk follows the spine to the header channel and then runs
along it to both side columns, so that the two edges are fed from one point
at equal distance. The port registers on both edges must arrive within
300 ps of their mean, because the 3.2 ns port budgets leave little room for
skew between the lanes.

In shift mode both trees carry the shift clock in phase and are timed
together. The pcs_clk tree reaches fewer registers and comes out faster, so
its root is delayed on the global routes until its mean insertion at the fast
corner meets core_clk's (three ``buf_8`` in run area12). Otherwise every
shift-mode path from a pcs_clk register into the core or to an output needs
hold cells for the difference, 0.13 ns in run base12.

The register clusters of both trees hold at most eight registers within
200 um, and each is driven by an ``sg13g2_buf_4`` leaf. Left to choose, the
tree builder had sized half of the core_clk leaves ``sg13g2_buf_8`` for seven
registers within 125 um, which ``sg13g2_buf_4`` drives at the same slew (run
record Area recovery of the base layout and the core reset's branch to the
crossing FIFOs, section Clock tree leaves).

The scan chains are stitched by place after the first global placement,
before the timing-driven placement moves the registers and before the trees
exist. The clock tree stage therefore orders them again once the trees stand,
ahead of its hold repair. Within each run of registers on one clock and edge,
the first and last register stay, and the rest are taken leaf by leaf, the
nearest leaf first, with a penalty on one whose clock arrives later than the
last register's. The chains keep their members, lengths, ends and lockup latches. A link
between two registers of one leaf needs no hold cell, since both clocks
arrive together. In run scan2 the links between leaves fell from 6,732 to
2,478 of about 10,600, and the hold cells on scan inputs from 1,113 to 262
(run record Area recovery of the base layout and the core reset's branch to
the crossing FIFOs).

.. list-table:: Clock tree results (run base7, the project's clock report on the final layout with the ECO's extracted wires, slow corner)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Result
   * - ``core_clk`` skew, SRAM clock against capture registers
     - lead 0 to 0.2 ns
     - 0.019 to 0.153 ns, every SRAM inside the window
   * - ``pcs_clk`` port registers from their mean
     - 300 ps or less
     - within 0.078 ns of their mean (sign-off base7-whole, clocks check)
   * - ``core_clk`` insertion delay
     -
     - 1.646 to 1.902 ns, skew 0.256 ns
   * - ``pcs_clk`` insertion delay
     -
     - 1.391 to 1.558 ns, skew 0.167 ns

The capture registers of each SRAM sit behind one clock gate, whose tree has
about ten leaves. Before it balances the SRAM clocks, the route stage delays
a capture leaf that comes more than 0.06 ns ahead of that SRAM's latest
capture leaf, so that the registers' own spread leaves the SRAM clock room
in the window (one early leaf had spread a bank's registers over 0.17 ns,
run record SRAM read clocks on the layouts of release 1.3). It then balances
the SRAM clocks on global-route estimates. The extracted wires moved some
leads by up to 0.22 ns, which left five SRAMs lagging by up to 0.170 ns in
run base4. The ECO therefore times the SRAM clocks again on its extraction,
both at the capacitance that the clock report reads and at the 1.12 times
larger one of sign-off's slow corner. A clock outside the window, or less
than 0.02 ns inside it in the first round, is hung again on its branch net or
on one of the two nets above it, directly or behind one or two delay cells
beside the SRAM pin or one cell beside the net's driver. A place on its own
net that reaches the window comes first, because the estimate misses the new
wire of a moved pin by up to 0.13 ns, and a choice that routed outside is
not taken again. The ECO routes the change, extracts again and repeats, up
to six rounds, and the stage fails while a lead is less than 5 ps inside the
window.

Reset and scan-enable trees
---------------------------

The reset and scan-enable nets reach every corner of the die. ``core_rst_n``
enters at the north centre and resets about 1,900 core flops in both side
columns, both register bands and the header channel. ``pcs_rst_n`` enters
beside it and is released at each lane's synchronizer, whose output resets
the lane in its side column, and each crossing FIFO passes its sides' resets
on through synchronizers of its own. ``scan_en`` reaches all 10,300 scan
flops and the clock gates' test enables.

Each of these nets gets a buffer tree of its own. The trees are built after
scan stitching, so that the timing-driven global placement finds them
planned and does not buffer the nets itself, and built again on that
placement (stage ``place_trees``), since it moves the registers away from
where the first trees were cut. The stage finds the nets by query, as every
net that drives 16 or more reset or scan-enable pins, so the trees follow
the netlist when synthesis renames cells. Both reset ports also get their
trees by name. ``pcs_rst_n`` itself drives only the four lanes' synchronizers
and the scan bypasses of the lane and FIFO resets, 16 pins of which 8 are
reset pins. ``core_rst_n`` reaches the core's registers through inverters that
synthesis put behind the port, and through the same inverters the crossing
FIFOs' core-side synchronizers (behind an AND gate with the other side's reset)
and the scan bypasses of the FIFO and SRAM launch resets. Each inverter behind
a port that drives only inverters is taken out with them, and their loads move
onto the port, so that one tree reaches all of them (2,003 pins of
``core_rst_n``). An inverter that stays, such as the one that gives three
bypasses the inverted reset, gets a tree for its own net. In release 1.1 that
branch of ``core_rst_n`` hung on about 20 repair buffers, and its recovery was
the worst, +0.670 ns (run base12). On the planned tree it is +1.139 ns (sign-off
run area-1).

The loads are cut in two across the longer side of their box until each group
has at most eight pins (the fanout limit) within 200 um, and each group gets a
leaf buffer at its centre (``buf_2``, or ``buf_4`` above 100 um). The leaves'
inputs are grouped the same way, with no span limit, up to one top buffer, and
every wire longer than 600 um, from the driver to the top buffer included,
gets repeaters. Above the leaves the resets use ``buf_16``, for recovery. The
scan-enable trees use ``buf_8``: ``scan_en`` and ``scan_mode`` are constant in
both modes, so no timing check reaches them, but their long upper nets must
hold 0 against their neighbours in functional mode. The tree's nets and
buffers are then ``dont_touch``, so the later repairs neither split nor resize
them.

The reset pins of the registers without a reset are tied high. The same
stage cuts that tie net, and every other tie net of 16 pins or more, into
groups in the same way, and gives each group a tie cell of its own, so that
no buffer carries a constant.

.. list-table:: Insertion delay, slow corner, extracted (functional mode, ``scan_en`` free)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Net
     - Pins
     - base7
     - Planned trees (flow-dist-5)
   * - ``core_rst_n`` (behind synthesis's inverter pair)
     - 1,902
     - 0.95 to 2.26 ns, 14 buffers deep, and a hold cell on 824 pins
     - 1.20 to 2.16 ns, 10 deep
   * - ``scan_en``
     - 10,380
     - 0.94 to 13.77 ns, 37 deep, slew 0.95 ns
     - 1.69 to 2.89 ns, 9 deep, slew 0.49 ns
   * - Lane resets behind their synchronizers
     - 41 to 129
     - up to 2.45 ns, 9 to 15 deep
     - up to 1.22 ns, 5 to 7 deep
   * - Crossing FIFO side resets
     - 17
     - up to 1.88 ns, 1 to 7 deep
     - up to 0.79 ns, 2 to 4 deep

With the release 1.2 flow (run area12, the same report) ``core_rst_n``
reaches its 1,987 reset pins in 0.92 to 1.92 ns, 8 buffers deep, and
``scan_en`` its 10,640 pins in 2.02 to 3.23 ns with 0.63 ns of slew, where
base12 read 1.09 to 1.81 ns and 1.63 to 2.60 ns.

The worst recovery, removal and shift slack from sign-off are in the run
record Reset and scan-enable trees, correlation with sign-off and the cells
of the layout, and for release 1.2 in the run record Area recovery of the base
layout and the core reset's branch to the crossing FIFOs.

Spare cells
-----------

The block carries spare cells from release 1.2 on, so that a fault found after
the base layers are fixed can be mended by a change of the metal layers alone.
The spares are generic. They are spread over every standard-cell region by a
rule of the floorplan, and none is placed for a fix that is already known.

Mix
~~~

We sized a cluster from the kinds of small late fix that this RTL is likely
to need. A missing or wrong term in a decode (a header type, a link command,
a register address) takes one or two NAND or NOR gates, an AND-OR gate and
perhaps an inverter. A term in a CRC or a scrambler changes a fixed set of
its bits, one XOR each. A wrong select takes a mux, an inverted sense takes
an inverter (or an XOR with a control), and a missing register takes a flop
and a mux for its load enable. One cluster therefore holds one cell for each
kind and two XORs. A CRC term that flips more than two bits (a CRC-5 over a
link control word can change all five) draws on the next clusters.

.. list-table:: One cluster
   :header-rows: 1
   :widths: 16 24 10 14 36

   * - Cell
     - Master
     - Count
     - Width
     - Serves
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 16.80 um
     - a missing register
   * - ``mux``
     - ``sg13g2_mux2_1``
     - 1
     - 4.80 um
     - a select, or a register's load enable
   * - ``xor_a``, ``xor_b``
     - ``sg13g2_xor2_1``
     - 2
     - 7.68 um
     - a CRC or parity term, or a sense set by a control
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2
     - 3.84 um
     - a decode term
   * - ``nand3``
     - ``sg13g2_nand3_1``
     - 1
     - 2.40 um
     - a three-input decode term
   * - ``aoi``
     - ``sg13g2_a21oi_1``
     - 1
     - 2.40 um
     - a condition added to an enable
   * - ``inv``
     - ``sg13g2_inv_2``
     - 1
     - 1.92 um
     - an inverted sense
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1
     - 1.44 um
     - the antenna rule on a long new wire
   * - ``tie_high``, ``tie_low_a``, ``tie_low_b``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 3
     - 5.76 um
     - the inputs of the cells above
   * - Cluster
     -
     - 13
     - 47.04 um
     - 177.81 um2

Every input of a spare is tied, and 21 pins need three tie cells under the
fanout limit of 8. ``tie_high`` takes the flop's ``RESET_B`` and the NAND
inputs (6 pins), ``tie_low_a`` the flop's ``D``, the mux, the inverter and
the NOR (7 pins), and ``tie_low_b`` the XORs, the AND-OR gate and the diode
(8 pins). The outputs of the gates stay open. An ECO cuts a pin off its tie
net and joins it to the logic, and it can leave the other pins tied.

The diode is there because a change of the metal layers alone can't add
one. The kit allows a cumulative antenna ratio of 200 on Metal1 and Metal2
for a gate without diffusion on its net, so a single Metal2 run onto a mux
input (0.2262 um2 of gate) that joins its driver only on Metal3 breaks the
rule at about 226 um, within the reach of a fix below. The router's antenna
repair puts its diodes on the nets they protect, and a spare diode waits the
same way on ``tie_low_b``, where it sees no bias. An ECO that draws a long
wire to a spare's input moves the diode of that spare's cluster from the tie
net to the new net, next to the gate end of the wire.

Placement rule
~~~~~~~~~~~~~~

The clusters stand on a regular lattice in each standard-cell region. A
region is found by query from the rows, the macros with their 5 um halos and
the wrapper bands' regions, so the same floorplan gives the same places in
both revisions. Each region's usable rectangle is divided into n x m equal
cells, with n and m the rectangle's width and height over the region's pitch,
rounded up, so that no lattice cell is wider or higher than the pitch, and a
cluster is centred in each. Its two cell rows
are snapped to the rows and sites nearest that centre, and where a row is cut
or a wrapper band is in the way the cluster moves to the nearest place where
both rows are whole, a row at a time up or down and 5 um at a time sideways.
The cells of a cluster stand two sites apart, as the placement padding asks.
In the frozen floorplan every cluster fits at its lattice place, so none moves.
A lattice point that finds no place is reported by the stage and fails the
floorplan check.

A fix needs its spares close to the logic it changes, because a long wire on
a size-1 gate costs slack that the tight paths (the fiber transmitter's frame
CRC had +0.099 ns in run base12) do not have. Since no lattice cell is wider
or higher than the pitch p, every cell lies within p (Manhattan) of a cluster
centre and within about 2p of three clusters. At 140 um a fix of up to three
clusters reaches about 280 um, or 48 fF of wire by the platform's estimate,
about the load of ten gate inputs.

The pitch is set by how densely each region holds logic, in placed instances
per mm2 of rows in run base12. Where the logic is denser a fix is likelier,
so the number of clusters per area follows the density and the pitch goes as
one over its square root, from 140 um at the west column's 27,800 per mm2.
The east column, the densest, takes 132.6 um, and the bands, which hold the
SRAM wrappers' registers and the bank pipelines, take 152.0 and 161.1 um.
Because the counts are rounded up, each region gets at least the clusters
per area that its pitch asks for (51 per mm2 at 140 um), and a narrow region
gets more. The base pitch of 140 um keeps the spares near the area that the
utilization band leaves for them (see Size). The spine has no rows between
the banks (the floorplan cuts them), so the rule leaves it out by name. Its
crossings with the bands and the channel belong to those regions.

.. list-table:: Clusters by region (run base12 for the density)
   :header-rows: 1
   :widths: 20 20 13 11 11 14 11

   * - Region
     - Usable rectangle
     - Instances per mm2
     - Pitch
     - Lattice
     - Lattice cell
     - Clusters
   * - USB side (west column)
     - 405.4 x 1,561.1 um
     - 27,800
     - 140.0 um
     - 3 x 12
     - 135.1 x 130.1 um
     - 36
   * - Fiber side (east column)
     - 306.8 x 1,561.1 um
     - 31,000
     - 132.6 um
     - 3 x 12
     - 102.3 x 130.1 um
     - 36
   * - Header channel
     - 1,629.3 x 208.7 um
     - 27,900
     - 139.7 um
     - 12 x 2
     - 135.8 x 104.4 um
     - 24
   * - Beside the header queues
     - two of 93.9 x 219.8 um
     - (channel's)
     - 139.7 um
     - 1 x 2 each
     - 93.9 x 109.9 um
     - 4
   * - Band A
     - 1,629.3 x 120.0 um
     - 23,600
     - 152.0 um
     - 11 x 1
     - 148.1 x 120.0 um
     - 11
   * - Band B
     - 1,629.3 x 112.4 um
     - 21,000
     - 161.1 um
     - 11 x 1
     - 148.1 x 112.4 um
     - 11
   * - Spine
     - no rows
     -
     -
     -
     -
     - 0
   * - Block
     -
     -
     -
     -
     -
     - 122

Per 1,000 placed instances the lattice gives 2.0 clusters in the west
column, 2.4 in the east, 2.5 in the header channel and 2.4 and 2.9 in the
bands. The floorplan check compares the clusters of each region with this
table (the header channel with the places beside the queues, 28).

The usable rectangles leave out the halos and the wrapper bands along the
SRAMs' pin edges, which hold only their wrappers' registers.

Size
~~~~

122 clusters are 1,586 cells and 21,693 um2, 1.00 points of utilization
over the core less the SRAMs (2,168,933 um2). Run spares2 laid out release
1.1's base with them (run record Spare cells in both revisions), and they
were 2.8% of its 57,330 placed cells. The floorplan check counts utilization
with and without the spares. The band of 50 plus or minus 3 points holds the
base with its spares, so the base's own cells must stay under 52.0%, where
run base12 placed 52.6%. The area recovery of release 1.2 makes that room.
Runs spares1 and final-spares1 carried the first version of the rule, with
112 clusters of 12 cells (19,305 um2, 0.89 points) and no diode.

.. list-table:: Utilization with the spares, finished layouts of release 1.1's RTL
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - With spares
     - Without
     - Floorplan check
   * - spares1 (base, 112 clusters)
     - 53.2%
     - 52.3%
     - fails, band 50 +- 3
   * - spares2 (base, 122 clusters)
     - 54.5%
     - 53.5%
     - fails, band 50 +- 3
   * - final-spares1 (112 clusters)
     - 55.3%
     - 54.4%
     - passes, band 54 +- 3

The base's own cells rose by 1.2 points from spares1 to spares2, almost all
of it in hold buffers and the clock tree after placement (at placement the
two runs differ by 0.1 points). The run record gives the cause as far as we
read it.

The size figures in the pending list and the README are the base's own, with
the spare count beside them.

Spare flops, scan and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop is a scan flop stitched into the chains from the start. Its
``SCE`` is on ``scan_en``, its ``RESET_B`` is tied high, its ``D`` is tied
low, and its ``Q`` drives only the next register's ``SCD``. The chain
stitching takes it like any other register, and since its data comes from a
tie cell it never ends a chain or a segment ahead of a lockup latch. The eight
chains then differ by at most one register with the spares in them, and full
scan holds.

The clock pin is on the clock port's net, so the tree builder takes the
spare flop as a sink of its own clock. Every cluster uses ``core_clk``, except
in the side columns, where the lanes run on ``pcs_clk`` and hold about a
third of the columns' registers. There the clusters whose lattice column and
row add up to an odd number use ``pcs_clk`` (18 in each column), so a lane fix finds a ``pcs_clk`` flop within two pitches. The
stitching puts them among the ``pcs_clk`` registers in the middle of a chain,
between the lockup latches.

An ECO that uses a spare flop reconnects only its ``D`` (to the new logic)
and, for a register with a reset, its ``RESET_B``, and adds loads to its
``Q``. ``SCD``, ``SCE``, ``CLK`` and the chain's next ``SCD`` stay as they
are, so the chains keep their members, order and lengths, and scan needs no
restitching. A used flop that feeds a control output must take a reset, or
the four-state start-up check finds that output unknown. ``RESET_B`` then
moves to the nearest leaf of its domain's reset tree that has fewer than 8
pins, since a leaf drives at most 8. A fix that needs a flop of the other
clock takes a flop of that clock from a nearby cluster.

At start-up a spare flop holds an unknown value until the first clock edge
loads its tied ``D``. Its ``Q`` reaches only a scan multiplexer that
``scan_en`` holds on the functional input, so the unknown reaches no output.

Flow
~~~~

Stage ``spare_cells`` runs after the power grid and before the first global
placement. It places every cluster with status FIRM (FIXED in the DEF), so
that no later stage moves one, under names that a query finds:
``spare_REGION_N_CELL`` for the cells (``spare_west_7_flop``, say) and ``spare_REGION_N_high``,
``spare_REGION_N_low_a`` and ``spare_REGION_N_low_b`` for the tie nets, with
N counted in lattice order. The gates, the tie cells and their
nets are ``dont_touch``, so no repair resizes, buffers or removes them. The
flops are not, because the clock tree builder stops on a ``dont_touch``
register. Their tie nets have fewer than 16 pins, so the reset and
scan-enable stage leaves them alone, and their ``SCE`` pins join the
scan-enable tree. The floorplan check works the rule out again from the
layout and fails on a spare that is missing, moved, of another master or not
fixed, on a region whose count differs from the table above and on a lattice
point without a place. It gives the utilization with and without the spares.

Endpoint contexts
-----------------

The proxy holds ``EP_CONTEXTS`` endpoint contexts (planned 16, 8 to 24
accepted, and 8 in this build as derived under SRAM macros and outline). It is
the parameter that moves size most, and it also sets how many bulk endpoints
are prefetched at once. Each context is a row of flops.

.. list-table:: Context fields
   :header-rows: 1
   :widths: 30 12 58

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - The context is in use
   * - Key (DevAddr, EpNum, Dir)
     - 12
     - Matched against every header
   * - ``expected``
     - 5
     - Next SeqNum, advanced when a data header is matched
   * - ``accepted``
     - 5
     - SeqNum after the last payload that passed its CRC-32
   * - Far SeqNum
     - 5
     - SeqNum of the far device's last TP ACK for an OUT endpoint other
       than 0, so that expected minus it counts the endpoint's far slots
       (host side)
   * - ``nrdy_sent``
     - 1
     - An ERDY is owed to the host (host side), or the device has answered
       NRDY (device side)
   * - ``request_pending``
     - 1
     - An IN request is waiting for its answer, or at the host side the far
       device holds the OUT endpoint with its NRDY or a TP ACK with NumP 0
   * - Request age
     - 1
     - The pending request has seen a tick of the request timer and ends at
       the next (host side)
   * - Zeroed
     - 1
     - A standard request has reset the endpoint's sequence number, and its
       next header with SeqNum 0 restarts the context
   * - Prefetch flag
     - 1
     - One packet was asked for beyond the request
   * - Asked flag
     - 1
     - The device has been asked for a packet that has not yet arrived
       (device side)
   * - Halted, stalled
     - 2
     - The endpoint may have lost data in a reset, or its device has sent
       STALL. The host has been answered STALL since (host side)
   * - f2u packet queue
     - 2 + 2 x 12
     - Count, then slot, SeqNum, a zero-length flag and the DPH's Setup and
       EOB/LPF flags of up to two packets, in order

One context is therefore 62 flops, 496 at 8 contexts and 1,488 at 24. All
contexts share the 12-bit request timer, a 46-flop register of the last
standard request read from a SETUP, a descriptor map of about 500 flops (an
entry of 9 bits for each of the 32 endpoint addresses, the parser's state
and its input word, interface section Descriptor map), a table of the 16 f2u slots' payload lengths (176 flops) and
a parking queue of 16 entries, one for each f2u slot, so that
data packets with a payload never fill it. Each entry holds a context index,
a stale flag and either an f2u data packet (slot, SeqNum, a zero-length flag
and the Setup and EOB/LPF flags) or a TP that waits for the data of its
endpoint (its DW1 bits 3:0, 7:6 and 25:16, which hold SubType, Dir, Retry,
NumP and SeqNum in a TP ACK). The match compares the 12-bit key of a header with every valid context, selects
the hit, reads its fields, computes the update and writes it back, all in one
cycle, so that a header in the next cycle already sees the new value. There
is one match port. The u2f stream has fixed priority there, because it
carries the latency bound, and an f2u header is matched at most one cycle
after it arrives. An f2u data packet whose context queue is full waits in the
parking queue, behind the match, so it never holds the match port. A separate
commit port takes payload outcomes and writes the sequence numbers. When a
commit and a match reach the same context in one cycle, the match sees the
committed value through a bypass. These rules are given in full in the
Sounding-PRX interface document, section Proxy.

Headers keep the USB 3 specification's layout everywhere in the block (the
interface document, section Header fields). The key is DevAddr DW0[31:25],
EpNum DW1[11:8] and Dir DW1[7] in every TP and DPH. The sequence number is
DW1[4:0] in a DPH and DW1[25:21] in a TP ACK, so which bits hold it depends
on the Type. Each context therefore compares both candidates with its
expected number, and the engine picks the result with the same Type decode
that already steers the match, which keeps a Type select off the compare
path. DataLength, DW1[31:16], is 16 bits wide, and the USB receiver, the
fiber receiver and the match read all 16 bits, so that a value above 1,024
can never pass as its low 11 bits. The match refuses such a DPH, so the
forwarding queue needs only the low 11.

The expected and accepted numbers exist because a data header is forwarded
before its payload has arrived. The payload's outcome is known some 240 core
cycles later. A payload that fails or is aborted sets expected back to
accepted through the commit port, and a packet refused for lack of a slot or
credit never advances expected. The RTL writes the commit in the cycle in
which the USB receiver reports the payload's end, and the next header of that
endpoint is matched at least one cycle later, so it always sees the corrected
value.

Restart flag on fiber frames (reviewed, not built)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the device side a halted context restarts on any DATA frame or forwarded TP
ACK with SeqNum 0 that is not stale. After a STALL from the device, a frame
that the host side forwarded before the host saw the STALL can carry SeqNum 0,
which happens for the first packet of a transfer and for every 32nd one. The
device side takes that frame for the restart, and the host's own packet 0
follows as a second packet, so the device gets old data and one SeqNum twice.
Only the host side knows which header restarted its context.

The first proposal put a RESTART flag in bit 5 of the start word of HDR and
DATA frames, set by the host side on the frame of the header whose match
restarted the context. Its review (design review, section Review of the
restart flag) showed that the flag, carried only in the forwarding queue
entry, is lost in three ordinary cases: a replayed frame is rebuilt from the
header queue without it, a restart header that is resent by the host (bad
payload, or NRDY for lack of a far credit) is matched by a context that is no
longer halted, and a restart that waits in the device side's parking queue is
rebuilt without it. In each case the device side stays halted and drops the
endpoint's later data, which is worse than the fault it mends.

A change that holds would need the flag in the header queue entry, a
restart-owed bit in each host-side context that marks every frame of the
context until a marked frame has passed whole, the flag in each parking entry,
the halted check ahead of the park, and the stalled mark set only once the
host's LGOOD for the STALL has arrived. That changes the context fields, the
header queue entry and the frame format, and has not been made. The fault
stays in the specification's Known limitations.

The DPH's Setup flag, which the headers carry now that they keep the USB 3
layout, does not take the restart flag's place. It marks the SETUP with
which the host clears a halt, but that SETUP goes to endpoint 0, and the
restart is an ordinary data packet of the halted endpoint. A rule that let a
halted context restart only after a SETUP to its device had arrived would
still take a stale frame that follows an unrelated SETUP to the same device
within one round trip, and it needs a mark in each context, so it is not
made either.

Protocol models
---------------

The ordering and replay rules of the two links are the block's main job, so
they were model-checked in Murphi before their RTL was written. The USB
link's restart rules changed after RTL freeze and were built in the RTL
first, so their model came afterwards. ``make model`` runs the three models,
and also runs each rule that the models found faulty, and each probe of a
check, and checks that it still fails.

The message model (``model/long_link.m``) has two units joined by two lossy
FIFO channels of fiber frames. Unit A takes OUT data from the USB host at
transaction level (DP, TP ACK, Retry, NRDY and ERDY) and forwards it as DATA
frames to unit B, which delivers it to the device and frees the slot. Both
units run a transmit session and a receive epoch, with LINK_START and
START_ACK, credits in every ACK, NAK and go-back-N. Either unit can be reset
once, and ``fib_link_up`` can rise once without a reset. Any message that a
state does not expect is an error. The model checks that a slot is freed only
for a frame that the far unit accepted, that no in-sequence frame finds the
far buffer full, that data is delivered in order and never twice, that every
packet is delivered when no reset intervened, and that the transfer can
always complete (no deadlock or livelock).

It is checked at the smallest size at which requests collide: two packets,
two slots at each end, two frames in flight in each direction, four epoch
values and one lost frame. The first run at three packets and three frames in
flight ran past five minutes, so the model was cut to this size. It leaves
out the f2u data direction (the same rules mirrored), header-only frames and
header credits, payload aborts (covered by the pipeline model), prefetch and
the slot pool, and the USB link layer's own LGOOD, LCRD and header retry.

The pipeline model (``model/context_pipeline.m``) runs the context table
cycle by cycle with two contexts. The host sends a burst of OUT data headers
to one endpoint with payloads that may fail, and IN requests to another,
while IN data for that endpoint arrives from the fiber. The u2f headers pass
three stages to the match port, the f2u headers wait in a hold register, and
payload outcomes come through the commit port with its bypass. It checks that
good payloads are forwarded in SeqNum order and once, that an f2u header
waits at most one cycle, and that a host waiting for ERDY always has one owed.

The USB link model (``model/usb_link.m``) runs the USB link layer in U0
with its restart, as the Sounding-PRX interface document gives them in
sections Link rules, Link restart and Link timers and faults. Side T sends
headers to side R. T keeps up to four in its retry buffer, numbered 0 to 7,
sends each new one on a credit, and answers LBAD with LRTY and a resend. It
asks for Recovery when PENDING_HP_TIMER or CREDIT_HP_TIMER expires and when
an LGOOD or LCRD arrives out of order. R answers each header with LGOOD or
LBAD and returns credits with LCRD_A to LCRD_D. Each direction of the wire
holds three messages in order, and the first can be lost at any time, or
arrive as a bad header, which R answers with LBAD. The LTSSM ends U0 with
Recovery when a side asks for it, and once on its own, with Recovery or a
link initialization in any state. Either empties the wire, and both sides
then exchange the header sequence number advertisement before R sends its Rx
header buffer credits.

The model checks that R takes every header exactly once and in order, less
those that a link initialization drops from T's retry buffer, that T
releases only headers that R has taken, that no header finds R without a
credit or with a full buffer, that T never gets a fifth credit, that neither
side finds the other's advertisement outside its window, and that from every
state all headers can still get through. A message that a state does not
expect is an error. It runs with five headers, so the retry buffer fills,
and with eight start states that put both sides at each number from 0 to 7
after a Recovery, so the numbers wrap in half of them. The probes in
``tests/cases/model`` make the duplicate, window and credit checks fail, and
two more show that each timer is needed. Without PENDING_HP_TIMER an LGOOD
lost with no later one to show it leaves the last headers unacknowledged
(``usb_link__no_pending_timer``), and without CREDIT_HP_TIMER the four LCRDs
of a credit advertisement, all lost, leave T with no credit
(``usb_link__no_credit_timer``), both as deadlocks. The check on a fifth
credit and the two invariants have not been seen failing, because R's own
credit count stopped every probe that we tried first.

We had to decide the following, where the specification leaves a choice.

* Headers flow from T to R only. R's transmitter and T's receiver follow
  the same rules mirrored, so they are present only through their
  advertisements. T has taken no header and sends LGOOD_7, and R has sent
  none, so its window is LGOOD_7 alone. T's own LCRDs to R are left out.
* A header enters the retry buffer when it is first sent. A header resent
  after LRTY uses the credit of its first sending, and one left in the
  buffer at a restart takes a new credit.
* An LGOOD whose number is not the oldest outstanding header, or an LCRD
  out of the rotation, makes T ask for Recovery. An LGOOD for a number that T
  has not sent since the restart, and an LCRD that would give T a fifth
  credit, are errors, because R never sends one.
* R holds an LCRD back only while its buffer and the credits that T may
  still hold would exceed four. The proxy reads the buffer at any time,
  which stands for the other reasons of Link rules to hold an LCRD back.
* PENDING_HP_TIMER expires only once the wire is empty and R has nothing
  left to answer, which takes it to be longer than the round trip.
  CREDIT_HP_TIMER expires only once, in addition, R's proxy has read every
  header and R has no LCRD left to send, which takes it to be longer than
  any wait of R's proxy.
* Losses, Recoveries and link initializations are not counted. The liveness
  property asks that the headers can still get through from every state. It
  holds with Recovery only when a side asks for it and one Recovery or link
  initialization of the LTSSM's own (constant ``RECOVERY_ANY_TIME`` false),
  which is the case that release 1.0's rules failed. The same model with
  Recovery in any state (``RECOVERY_ANY_TIME`` true) checks the safety
  properties under every order of Recovery and loss.

The model leaves out payloads and the release of a DPH's payload slot,
core and pcs resets (a core reset is a link
initialization of the block alone, see the interface document, Known
limitations), the U0 of one pcs_clk cycle, SKP, scrambling and the check
codes. Nothing was cut for run time.

.. list-table:: Model results (``make model``, four threads)
   :header-rows: 1
   :widths: 30 20 15 35

   * - Model
     - States
     - Time
     - Result
   * - Message model
     - 6,256,018
     - 86 s
     - No error, liveness proved
   * - Pipeline model
     - 12,212
     - 1 s
     - No error, liveness proved
   * - USB link model, Recovery only when asked
     - 4,752,352
     - 42 s
     - No error, liveness proved
   * - USB link model, Recovery in any state
     - 2,376,176
     - 16 s
     - No error, liveness proved

The message model found three faults in the first rule set of the long link,
and the rules were changed as given in the Sounding-PRX interface document,
section Sessions and epochs. LINK_START is now repeated at the replay timeout
and not every 64 cycles, only a LINK_START flagged as after a reset restarts
the far transmitter, and a restart keeps unacknowledged frames and their
sequence numbers. The model also showed that without the periodic ACK a lost
credit update leaves the host in NRDY for good, so the periodic ACK is a
requirement and not a convenience.

The USB link model's rows above come from the run in the run record Link
timers and faults, and the figures below for release 1.0's rules from the
run in the run record USB link model: restart rules and two link faults.

The USB link model found no fault in the restart rules. With the first rule
set, in which Recovery set both sequence numbers to 0 and T resent every
unacknowledged header under a new number, R takes a header twice when its
LGOOD was still to be sent at the Recovery (case ``usb_link__renumber``).

It found two faults in the link rules of release 1.0, between two
implementations of them, once Recovery comes only when a side asks for it.
In those rules the transmitter ignored an LGOOD or LCRD out of order and
resent its headers under their old numbers after ``USB_TIMEOUT``.

* A lost LCRD deadlocks the link. In the counterexample R sends LCRD_A,
  LCRD_B and LCRD_C, and LCRD_A is lost. T ignores LCRD_B, LCRD_C and the
  LCRD_D after them as out of order, so it has no credit, while R counts four
  credits given and holds back every further LCRD. No timer runs, because no
  header is outstanding (case ``usb_link__lost_lcrd``, a deadlock after 13
  rules).
* A lost LGOOD livelocks the link, as the interface document already lists
  under Known limitations. T ignores the later LGOODs, its timeout resends
  the oldest header, and R, which has taken it, answers LBAD every time
  (case ``usb_link__lost_lgood``, with lost LCRDs excluded so that the first
  fault does not come first).

Both are closed by the rules of the USB 3 specification for the
transmitter's timers and for an LGOOD or LCRD out of order, which the
interface document gives in section Link timers and faults, and which the
RTL follows from release 1.1 on. In the model they are the constant ``ASK_RECOVERY``, true by
default. The two cases set it to false, so they keep the old rules failing.
The candidate that the first run tried by hand, with a timer for a credit
only while a header waits for one, passed as well (4,748,704 states in 38 s).
The specification's CREDIT_HP_TIMER runs whenever T holds fewer than four
credits, which also covers the last LCRD before a pause.

The pipeline model fixed the latest cycle for a commit. It must reach the
port at most 7 cycles after the payload ends, so that it meets the next
header's match at the latest in the same cycle, where the bypass applies.

The RTL is quicker than the pipeline model. It matches a u2f header in the
cycle in which the USB receiver delivers it and writes a commit in the cycle
in which the payload ends, where the model allows three and seven cycles. It
meets the model's bound on the f2u wait, because an f2u header is matched at
most one cycle after it arrives, beside a commit too. Two parts of the RTL
are not in the model. The fiber receiver hands over an f2u header only while
the answer queue has room and the parking queue is not full, and an f2u data
packet whose context queue is full is parked behind the match and matched
again when it leaves.

The rules added after RTL freeze for TPs that wait behind the data of their
endpoint and for halted endpoints (Sounding-PRX interface, sections TPs behind
the data of their endpoint and Halted endpoints) are in neither model. The
message model leaves out header-only frames and the proxy, and the pipeline
model has no parking queue. The ``control_order`` part of bench run
``flow_control`` and the ``reset_loss`` part of bench run ``reset_core`` cover
them.

RTL freeze
----------

RTL frozen at commit ``a23b0ee`` (2026-12-20), once all twelve bench runs
passed on it. From here on an RTL change needs a reason from a report, a review
or a failing test, and its commit message names that reason. The second
review of the plan (see the design review) led to the only changes since, in
the proxy and the ACK frame's flags. The outline that
the frozen netlist gives at 50% utilization is stated in the table below and
joins the block's limits.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,366.88 x 1,577.92 um (1.5:1)
   * - Core
     - 2,351.52 x 1,561.14 um
   * - West column, band A, header channel, band B
     - 410.40, 164.92, 234.83 and 164.92 um
   * - Placed standard cells that set it
     - 1,084,278 um2, 50% of the core less the ten SRAMs

Final revision
--------------

The final RTL drop adds Isochronous Timestamp Packet regeneration. The rules
as seen at the pins are given in the Sounding-PRX interface document, section
Isochronous Timestamp Packets, and this section gives the structure behind
them.

Which unit drops what is one rule for both units. The host side forwards the
host's ITPs over the fiber as in the base revision and drops any ITP that
comes from the fiber. The device side passes no ITP to the device. It reads
the bus interval index of each host ITP that arrives over the fiber, drops
the ITP, and sends its own at its own bus interval boundaries.

The device side's boundary counter runs in the pcs domain beside the USB
transmit lane. It counts 15,625 pcs_clk cycles (125 us) per interval from the
lane's first cycle after its reset, and only a pcs reset moves its phase. The
14-bit index of each new interval is the previous one plus one, or the latest
host ITP's index plus one when one was taken in the interval before. The
index is kept across a pcs reset and dropped with ``ROLE`` 0. We chose not to
move the boundaries to the host's ITPs, because the host ITP's arrival varies
by microseconds with the fiber traffic, and a boundary that moved with it
would make the delta worthless. The price is that the device side's intervals
keep an arbitrary phase to the host's, and an index repeats or is skipped once
in about 1,667 intervals at 600 ppm.

The delta counts units of 8 high-speed bit times, 16.67 ns or 25/12 pcs_clk
cycles. It is kept by a fractional counter that adds 12 per cycle modulo 25
and carries into the delta, so it advances 0.48 units a cycle and reaches
7,499 in the last cycle of an interval, within the 13-bit field. It restarts
with the boundary counter, because 15,625 cycles are exactly 7,500 units.

At a boundary in U0 the device side generates an ITP unless one is still
pending, so at most one waits and a later boundary stands in for an unsent
one. None is generated while the link is out of U0. The USB transmitter takes
a pending ITP ahead of its other headers, numbers it and keeps it in the retry
buffer like any header.

The index, the delta and the matching CRC-16 correction are written in the
last transmit stage ahead of the scrambler, as DW0 enters it in the cycle in
which the start word reaches ``usb_tx_data``. Both are read one pcs_clk cycle
ahead, from the same count, so they belong to the cycle in which the ITP's
start word is at the pin. Every transmission is stamped this way, a resend
after LRTY or after Recovery included. An ITP queued at the boundary of
interval n and held by Recovery until 200 us after it therefore leaves with
index n + 1 and a delta of about 4,500 units (75 us). Stamped against its own
interval it would need 12,000 units, which wraps in the 13-bit field to 3,808
and tells the device a time 136.5 us too early.

The final revision's testbench checks every regenerated ITP at the pins. Its
delta must lie within one unit of the actual start of transmission, measured
from the latest boundary, and its index must be that boundary's. The bench
prints the largest distance over all ITPs as ``FIGURE itp_delta_error`` and
their number as ``FIGURE itp_count``. Sign-off takes twelve bench runs at
most and the base bench already has twelve, so the ITP cases are parts of
existing runs, and each part also runs alone by its name.

.. list-table:: ITP cases of the final revision's testbench
   :header-rows: 1
   :widths: 18 16 66

   * - Part
     - Run
     - Case
   * - ``itp_interval``
     - ``latency``
     - An ITP sent at the start of an interval and one held by credit to the
       end of an interval
   * - ``itp_release``
     - ``latency``
     - A held ITP released so that its start word reaches the pin in the
       boundary cycle and in the cycle before
   * - ``itp_index``
     - ``epoch``
     - Host ITPs whose index jumps, and host ITPs that slip against the
       device side's count both ways
   * - ``itp_retry``
     - ``recovery``
     - An ITP answered with LBAD and resent after LRTY
   * - ``itp_recovery``
     - ``recovery``
     - An ITP held by Recovery for 200 us past its boundary, then
       ``usb_u0`` low for 400 us with at most one ITP waiting
   * - ``itp_reset_core``
     - ``reset_core``
     - ``core_rst_n`` alone in mid-ITP, and the ITP of the first interval
       after the reset
   * - ``itp_reset_pcs``
     - ``reset_pcs``
     - ``pcs_rst_n`` alone in mid-ITP, and the ITP of the first interval
       after the reset
   * - ``itp_role``
     - ``registers``
     - ``ROLE`` written to 0 and back to 1, with no ITP until a host ITP is
       taken again

The final revision adds about 2,500 instances, or some 68,000 um2 at the
base netlist's mean of 27.2 um2 an instance. The frozen core less the ten
SRAMs offers 2,168,933 um2, and the base netlist as placed in run base7 takes
50.7% of it (1,099,649 um2). The final netlist should then take 1,167,649
um2, or 53.8%. The floorplan check holds the base to 50% plus or minus 3
points, which the final revision would leave from about 1,830 added instances
on, so the final variant of that check takes 54% plus or minus 3 as its
target. The outline itself does not change.

The final revision keeps the base outline, pins, macros and grid. Its RTL and
testbench changes are patches that make applies to a copy, and it is placed
and routed afresh in the base floorplan database. Its sign-off variant adds a
frozen table for pins and outline, and no port is added. Because the last
transmit stage is already a tight path, the base layout must leave it at
least 1 ns of slack.

.. list-table:: Last transmit stage in run base7 (slow corner, the flow's extraction)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Base result
   * - Setup slack of the last USB transmit stage
     - 1 ns or more
     - +4.062 ns into the scrambler select register, +3.600 ns into the
       output register

Metal-only ECO
--------------

A fault found after the base layers are fixed can be mended in the metal
layers alone, with the spare cells (see Spare cells). Release 1.2 fixed the
Delayed bit of the link control word that way on both revisions, as
``base_delayed`` and ``final_delayed`` on the base layers of the base and
final revisions (tag ``v1.2``). Release 1.3 lays both revisions out again
with that fix in the RTL, so it has no metal-only revision, and the stage and
its sign-off below are as release 1.2 ran them. The RTL and bench changes of
a metal-only revision are patches in ``eco/``, which make applies to a copy
of the sources, and the synthesis of that copy is the netlist that
equivalence compares the ECO with. The layout itself is changed by the stage
``metal_eco``, which reads the edit list ``eco/REVISION/edits.tcl`` and adds,
moves or resizes no cell.

Edit list
~~~~~~~~~

An edit list names the logic by the RTL's register and pin names and never
by the names that synthesis made up. The stage finds every object by query.
A register is the flip-flop that drives the net of the register's name,
followed back through buffers if repairs put any on it.

.. list-table:: Edit list commands
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Meaning
   * - ``spare LABEL KINDS {PIN SOURCE ...} [CLOCK]``
     - take a free spare of one of these kinds (``nand2``, ``xor``,
       ``mux``, ``flop`` and so on, as in the cluster table), cut the named
       inputs off their tie nets and join them to the sources. Inputs that
       are not named stay tied. A ``flop`` is taken only from the clock port
       named, traced through the tree.
   * - ``drive REGISTER PIN SOURCE``
     - cut a register's pin off its net, for example a ``D`` that is tied
       low today, and join it to the source
   * - source ``{register NAME}``
     - the register's output
   * - source ``{input NAME PIN}``
     - the net at a register's pin before any edit, so that a gate can be
       put in front of that pin
   * - source ``{spare LABEL}``
     - the output of another spare of the list
   * - source ``{reset NAME}``
     - for a spare flop's ``RESET_B``, the leaf of the register's reset
       tree nearest the flop that drives fewer than 8 pins
   * - source ``{net NAME}``
     - a net by its name, such as a port

Inputs that an edit leaves alone stay tied, NAND inputs high and those of
the other gates low. A NAND or NOR with one input joined is then an inverter,
and an XOR or a mux with one input joined a buffer, so an edit may offer
several kinds for one gate.

A spare is free while the inputs that the edit names are on a tie cell's net
and its output reaches nothing but scan inputs, so a spare flop stays in its
chain. A source carries its signal on every net that buffers drive from it,
and a spare joins the one nearest it that drives fewer than 8 pins, so a net
at the fanout limit passes the new load to a buffered copy. Each spare is taken near the places that it joins: a source net
wherever that net's wire reaches one of its pins, each pin that it drives,
and the spares that feed it or that it feeds. It must lie within 300 um of
every such place, and of those free spares the one with the least distance to
them in sum is taken. Three clusters at the 130 um pitch reach about 260 um
(see Spare cells). We allow 300 um, about 52 fF of wire or a sixth of the
Liberty's capacitance limit on a spare's output, because the base revision's
Delayed bit found its third load mux 263 um away, and sign-off's slack and
electrical checks judge the wires that result. The stage first takes the spares in the order of the
list, and then takes each again with all the others in place, until none
moves, which shares a long way out among the spares that relay a signal.
Places further apart take more than one spare, for example buffers on the
way. Where a spare stays out of reach, the stage stops and gives the
distance, and the part of the fix that found no spare is left out of the list
and listed as open.

Routing only the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed nets are the tie nets that lose pins, the sources that gain
them, the nets that a driven pin leaves and the spares' new output nets.
Every other routed net is held while the changed nets are routed: its wires
are turned into special wires, which both routers take as fixed shapes, and
are given back to it unchanged afterwards. Without this the detailed router
moves neighbours and even clock wires to make way. On a trial with 18 test
spares in the release 1.1 base, an ordinary incremental route of their tie
nets moved the wires of four other nets, a clock leaf among them.

The changed nets keep their wires into an incremental global route, which
takes off only the parts that no longer serve, so a net that gains a pin
keeps its old wire and gets a branch. New wire is routed on Metal2 to Metal4,
so that the change leaves Metal5, which also carries the grid's straps, as it
is. The detailed router would route anew a net that has wire above its top
layer, so where a changed net already has wire on Metal5 the detailed route
keeps Metal5, and the change may then reach it. A spare's pin can lie under
wires of the parent layout that leave no way into it. The detailed router
then names such pins, and the stage takes the edits back, passes over those
spares and takes others.

The stage stops with an error, and saves no database, if any cell was added,
moved or changed, if a net that gained loads drives more than 8 pins (the
Liberty's fanout limit), if the router left a violation, if ``check_antennas`` finds
a violation (a diode would be a new cell), or if the DEF differs from the
parent's anywhere but in the changed nets: the components, pins and supply
wires must be the same, and every other net must have the same pins and the
same wiring, line for line. It writes ``reports/metal_eco.summary`` with the
spares used, the nets routed again, the metal and cut layers whose shapes
changed, and the worst setup and hold slack through each changed functional
net before and after, on its own extraction of the parent and of the result.

Sign-off of the ECO revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision has its own configuration (release 1.2's were
``signoff/prx_base_delayed.toml`` and ``signoff/prx_final_delayed.toml``),
with the locked limits, the patched
RTL's synthesis as ``files.synth``, and a frozen table whose start is the
revision's base-layer DEF (``build/base/final.def`` or
``build/final/final.def``). It keeps ``base_layers`` (the same cells in the
same places, fill included), ``pins``, ``pin_order`` and ``outline``. The
sign-off command's ``layers`` lists the layers whose wires, vias and fill must
not change, so it names the layers that the ECO must leave alone: TopVia1,
TopMetal1, TopVia2 and TopMetal2, which carry the grid and the chip's straps.
The ECO may change the signal layers, Metal1 to Metal5, and the vias between
them.

Both revisions must also stay frozen to the committed reference of release
1.0. A frozen table has one start, so we hold that freeze in the base layers'
own configurations, which keep pins, pin order and outline against the
reference, and the ECO keeps those of the base layers exactly. Both hold
together because ``make signoff`` signs off the base layers and their ECO
from the same build.

The Delayed bit takes 37 spares from ten clusters in the base revision and
10 from four in the final revision, all in the USB column. The base needs four spare flops: ``resend_end``, which
its RTL change adds, and a copy of ``sent_ptr[1]``, which already drives 8
pins. Its result crosses the 400 um from the retry pointers to the link
control word through four spare inverters. The figures are in the run record
Delayed bit in spare cells on both revisions.

``make test-frozen-metal`` moves one spare cell of an ECO layout by two sites,
and the frozen check must fail on ``base_layers`` and name that cell.
``make test-metal-eco`` runs the stage on a parent DEF in which the first
wire of one net that the edits leave alone is moved by a track, and the stage
must stop and name that net.
