Integration notes
=================

Sounding-PRX is delivered as one hard block, ``prx``, in two revisions. The
base revision ships in the bulk-storage product. The final revision adds
Isochronous Timestamp Packet regeneration and awaits approval of the
isochronous profile. Both have the same outline, pins, macros and power grid,
so the chip can take either one without a change to its floorplan. The block
abuts the USB PHY on its west edge and the fiber SerDes on its east edge, and
it reaches the chip's AHB-Lite fabric, scan controller, clocks and resets from
its north edge. The ports and their protocols are given in the Sounding-PRX
interface document.

Outline and pins
----------------

.. figure:: ../runs/base_units.png
   :width: 100%

   The base layout (run base9). Left, the placed cells coloured by unit, with
   logic cells taken to the unit of a named neighbour; right, the signal
   routing. ``make units-picture`` draws it.

The die is 2,366.88 x 1,577.92 um (1.5:1) in both revisions. It has 258
signal pins and the supply straps. Pins on the west and east edges are on
Metal3, pins on the north edge on Metal2, each on a track and spread evenly
over its stretch of edge, buses from bit 0 up. The flow places them by rule
from the port names, so the final revision gets exactly the base's pins, and
its sign-off compares pins, pin order and outline with the base's layout.

The USB PHY must abut the west edge and the SerDes the east edge, because the
symbol ports have 3.2 ns input and output budgets on pcs_clk and are
registered right at the pins. On the west edge the receive pins sit on the
upper half and the transmit pins on the lower half. On the east edge the fiber
transmit pins are upper and the receive pins lower. The AHB-Lite pins sit on
the north edge above the west column, the scan pins above the east column,
and the clock and reset pins at the centre of the north edge.

.. list-table:: Port budgets (time outside the block, from the mean clock arrival at the block's registers)
   :header-rows: 1
   :widths: 28 16 14 14 28

   * - Ports
     - Clock
     - Input
     - Output
     - Edge
   * - ``usb_*``
     - pcs_clk
     - 3.2 ns
     - 3.2 ns
     - West
   * - ``fib_*``
     - pcs_clk
     - 3.2 ns
     - 3.2 ns
     - East
   * - ``ahb_*``, ``core_rst_n``
     - core_clk
     - 4.8 ns
     - 4.3 ns
     - North
   * - ``scan_*``, functional mode
     - core_clk
     - 4.8 ns
     - 4.3 ns
     - North
   * - ``scan_*``, shift mode
     - shift clock (40 ns)
     - 10 ns
     - 10 ns
     - North

Every input is timed with an ``sg13g2_buf_4`` driving it and every output
with 10 fF of load. The same budgets hold in shift mode for the functional
ports.

Clocks and resets
-----------------

``core_clk`` (115 MHz) also clocks the AHB-Lite slave, so it must be the
fabric's clock. ``pcs_clk`` (125 MHz) is shared by both PHY neighbors and is
asynchronous to ``core_clk``. In scan shift both clock pins must carry the
25 MHz shift clock in phase. ``scan_out`` follows the chains' last flops and
is undefined while ``scan_en`` is 0, so nothing outside scan test may use it.

``core_rst_n`` is the fabric's HRESETn. The chip's reset controller must
assert it asynchronously and release it synchronously to ``core_clk``, with
4.8 ns of external delay like an AHB input, because the block uses it without
a synchronizer. ``pcs_rst_n`` may be released at any time.

The chip's clock tree must reach the two clock pins with the insertion delay
of the block's own trees in mind. The port budgets above count from the mean
arrival inside the block.

.. list-table:: Clock insertion delay inside the block (runs base9 and final1, slow corner, the project's clock report on the final layout)
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Base
     - Final
   * - ``core_clk``
     - 1.681 to 1.971 ns, skew 0.290 ns
     - 1.715 to 2.041 ns, skew 0.326 ns
   * - ``pcs_clk``
     - 1.458 to 1.649 ns, skew 0.190 ns
     - 1.709 to 1.936 ns, skew 0.227 ns

Power
-----

The block has one supply, VDD, and its ground, VSS. Its supply pins are its
vertical TopMetal1 straps, 4.0 um wide, one pair every 75.6 um, the same in
both revisions. TopMetal2 belongs to the chip, and the chip's TopMetal2 straps
must cross every TopMetal1 strap of the block. We assume horizontal TopMetal2
straps of each net every 200 um, with VDD and VSS 100 um apart, so every
TopMetal1 strap is fed at least every 200 um of its length. ``make
feed-points`` writes these crossings, and sign-off takes them as ideal
sources for the static IR drop.

The specification's limit is a static drop of 2% of each rail. In a hierarchy
the drops of the levels add, so the 2% is the block's share of the chip's
budget: it is counted from the feed points down to the cells, and the drop in
the chip's TopMetal2 straps and above must fit in the rest of the chip's
budget. At 1.2 V the block's share is 24 mV per rail. The base uses a small
part of it, which leaves the chip room to space its straps more widely than
assumed here, but only after the drop is computed again with the new feed
points.

.. list-table:: Feed points and drop
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - Final
   * - TopMetal2 strap pitch assumed, each net
     - 200 um
     - 200 um
   * - Feed points, VDD and VSS
     - 248 and 217 (31 TopMetal1 straps of each net)
     - the same points
   * - Power on the workload run, typical corner
     - 36.69 mW (run base9)
     - 39.13 mW (run final1)
   * - Block static IR drop, worst rail
     - 0.049%, 0.59 mV (run base9)
     - 0.061%, 0.73 mV (run final1)

Hand-off views
--------------

``make views`` builds the views of every revision, and ``make VARIANT=final
views`` those of one. Each revision's views go under ``build/VARIANT/views``,
next to its layout ``build/VARIANT/final.gds``. OpenROAD writes them from the
final DEF, one corner in each session, because with several corners loaded
every view would take the slow corner's delays.

.. list-table:: Hand-off views of each revision, under ``build/base`` and ``build/final``
   :header-rows: 1
   :widths: 30 70

   * - View
     - File
   * - Layout (GDS)
     - ``final.gds``
   * - Abstract (LEF)
     - ``views/prx.lef``
   * - Timing (Liberty), functional mode
     - ``views/prx_slow.lib``, ``views/prx_typical.lib``, ``views/prx_fast.lib``
   * - Netlist
     - ``views/prx.v``
   * - Parasitics (SPEF)
     - ``views/prx_slow.spef``, ``views/prx_typical.spef``, ``views/prx_fast.spef``
   * - Constraints (SDC)
     - ``views/prx_func.sdc``, ``views/prx_shift.sdc``

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
-40 C, the SRAMs' fast view at -55 C). The SPEF is extracted with the kit's
rules and scaled by 1.11 at the slow corner and 0.89 at the fast one, which
stands for the maximum and minimum RC that sign-off times. The timing models
are written from the functional constraints without their input driving cell,
because the chip times its own drivers into the block's pins. The SDC files
keep the driving cell and load, as the block was signed off with them.

Base and final revisions
------------------------

The final revision is built from the base's RTL and bench with the patches in
``eco/final`` applied to a copy under ``build/final/src``. ``make
VARIANT=final`` synthesizes that copy and places and routes it in the base's
floorplan. The base's RTL and scripts stay as they are, so ``make`` still
rebuilds the base.

.. list-table:: What differs between the revisions
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Final
   * - Function
     - ITPs from the host are forwarded
     - The device-side unit regenerates ITPs on its own bus interval
       boundaries
   * - Sources
     - ``rtl/``, ``tb/``
     - the same with ``eco/final/rtl.patch`` and ``bench.patch``
   * - Sign-off configuration
     - ``signoff/prx.toml``: pins, pin order and outline frozen to release
       1.0's layout (``signoff/frozen/prx_v1.0.def``)
     - ``signoff/prx_final.toml``: the same limits and frozen reference, and
       the ITP delta goal (at most one timestamp unit)
   * - Utilization of the core less the SRAMs
     - 52.6% (run base12)
     - 54.0% (run final13)
   * - Outline, pins, macros, power grid, feed points
     - as above
     - the same, held to the base's by sign-off and the floorplan check
   * - Setup slack of the last USB transmit stage, slow corner (sign-off's
       own extraction and timing, ``make last-tx-stage``)
     - +3.147 ns into the word select registers, +3.485 ns into the output
       registers (run base12)
     - +2.894 ns into the word select registers, which now write the ITP
       stamp, +3.312 ns into the output registers (run final13)

Release 1.1
-----------

Release 1.1 keeps release 1.0's outline, pins, macros, power grid and feed
points, so a chip laid out around 1.0 takes 1.1 unchanged. Three things
change for the chip.

* Headers follow the USB 3 specification's field layout, and the fiber frames
  carry them as they are. Both units of a fiber link must therefore be of the
  same release. A unit of 1.0 and one of 1.1 misread each other's headers.
* ``usb_recovery_req`` now also rises on the USB link's faults: a
  PENDING_HP_TIMER or CREDIT_HP_TIMER that expires, and an LGOOD or LCRD out
  of order. The LTSSM must answer it with Recovery, since the block's
  transmitter stays stopped until ``usb_u0`` rises again.
* ``USB_TIMEOUT`` (0x014) is gone, and the address reads 0. Software that
  wrote it needs no change.

Release 1.2
-----------

Release 1.2 keeps the outline, pins, pin order, macros, power grid and feed
points of releases 1.0 and 1.1, so a chip laid out around them takes 1.2
unchanged. The layouts that ship are the metal-only ECOs ``base_delayed`` and
``final_delayed``, whose base layers (every layer below Metal1 and the cells'
own layers) are those of the base and final revisions with spare cells.

* The block holds 122 spare clusters of 13 cells on a lattice over every
  standard-cell region (plan, section Spare cells). A fault found after the
  chip's base layers are fixed can be mended by rewiring spares on Metal1 to
  Metal5 and their vias, without a new set of base masks. The block's
  TopMetal1 straps and the chip's TopMetal2 stay as they are. The flow's
  metal-only stage (``flow/metal_eco.tcl``) makes such a change from an edit
  list and routes only the nets that it changes.
* The link control word's Delayed bit is set in resent headers and, in the
  base revision, in every ITP (interface, section Delayed bit). The bit never
  crosses the fiber, and the frame format is that of release 1.1, so a unit of
  1.2 works with a unit of 1.1 across the fiber. A unit of 1.0 still does not.
* The spares add 1.00 point of utilization and about 1,600 cells, which draw
  only their leakage and the clock of their flops. The power figures of the
  README come from the whole sign-off runs of the ECO layouts.

Release 1.3
-----------

Release 1.3 lays both revisions out again in the outline, pins, pin order,
macros, power grid and feed points of the earlier releases, so a chip laid out
around them takes 1.3 unchanged. The base layers are new, with the spare
clusters at the places of release 1.2, and the Delayed bit is part of the RTL
of both revisions. No metal-only ECO ships with this release.

* The USB link now sends and takes the USB 3 specification's link command
  codes and its bit order of the CRC-5 and CRC-16 fields, and it sends the
  port configuration LMPs (interface, sections Link commands, Check codes and
  Port configuration). A partner built to release 1.2's codes does not work
  with it, and no USB 3 partner worked with release 1.2.
* ``ROLE`` must be written before the link initialization that follows a
  core reset, since it sets the fields and the answer of the port
  configuration LMPs.
* Two units must be of the same release. A unit of 1.3 forwards the far
  device's NRDY and ERDY of OUT endpoints across the fiber, which a unit of
  1.2 would deliver to its host, and ends the DATA frame of a zero-length
  packet by its payload's outcome.
* The SKP words go on through a core reset, and the LGOOD bound of 320
  pcs_clk cycles holds with data packets ahead (interface, section Link
  rules), so a partner's PENDING_HP_TIMER keeps its margin.

Release 1.4
-----------

Release 1.4 lays both revisions out again in the outline, pins, pin order,
macros, power grid and feed points of the earlier releases, with three
mends of the RTL. No metal-only ECO ships with it.

* Two units must be of the same release. At the device side a unit of 1.4
  forwards the device's TP ACK of every OUT endpoint other than 0, which a
  unit of 1.3 at the host side would deliver to its host. At the host side a
  unit of 1.4 needs those ACKs, so facing a unit of 1.3 each OUT endpoint
  with a context stops after 14 packets.
* An OUT endpoint whose device holds it takes at most 14 of the 16 far
  slots, so a control transfer and another endpoint go ahead on any length
  of fiber (interface, section Far slots of an OUT endpoint).
* A DPH that is already on its way when a standard request's mark frees its
  packet leaves with its own payload.
* Data packets leave the USB port about 282 pcs_clk cycles apart when the
  next one is ready. The LGOOD bound of 320 cycles holds, and an LGOOD now
  waits behind a whole data packet more often than in release 1.3.

Release 1.5
-----------

Release 1.5 laid both revisions out again in the outline, pins, pin order,
macros, power grid and feed points of the earlier releases, with two mends of
the proxy: a bound on the far slots of two held OUT endpoints, and a
SetInterface that keeps the waiting packets of the device's other interfaces.
Release 1.6 replaces both rules.

Release 1.6
-----------

Release 1.6 lays both revisions out again in the outline, pins, pin order,
macros, power grid and feed points of the earlier releases, with three mends
of the proxy. No metal-only ECO ships with it.

* Both units should be of release 1.6. The fiber protocol is that of 1.4 and
  1.5, but a unit of 1.5 at the host side still lets three held OUT
  endpoints take all sixteen far slots, and either side of 1.5 still tells
  the endpoints of a SetInterface by their sequence numbers alone.
* At the host side the OUT endpoints other than 0 share 14 of the 16 far
  slots, and every context that holds none keeps one of them in reserve for
  its first packet. Endpoints that their devices hold, however many, leave a
  slot to every other endpoint and two to control transfers (interface,
  section Far slots of an OUT endpoint). A halted context counts none of its
  packets.
* A lone bulk OUT stream therefore has 14 far slots less the contexts that
  hold none, 7 with the eight contexts of this build when no other context
  is in use. Between two units it takes 302 pcs_clk cycles a 1,024-byte
  packet at the device's port up to a round trip of about 10 us, 388 at
  16 us, 467 at 20 us, 592 at 28 us and 662 at 32 us (1.5: 302 up to 27 us
  and 348 at 32 us). IN streams are unchanged: 300 up to about 27 us, 317
  at 28 us, 335 at 30 us and 352 at 32 us at the host's port (two-unit
  testbench, run record Bench of release 1.6).
* Each unit reads the device's configuration descriptor as it passes and
  keeps a map from endpoint to interface, so a SetInterface restarts exactly
  the endpoints of the interface that wIndex names (interface, section
  Descriptor map). A unit that has no map of the selected configuration,
  for example after its own core reset, marks the device's endpoints
  loosely as release 1.5 did.

Software
--------

``ROLE`` must be written before either link comes up: 0 for the unit that
faces the USB host, 1 for the unit that faces the device.

``REPLAY_TIMEOUT`` must exceed the fiber round trip by at least 512 core
cycles, because it also paces the repeated link-start frames and a unit may
finish a long frame before it answers one. Fiber delays about 5 us per km each
way, so a round trip is about 1,150 core cycles per km. The reset value of
2,048 cycles covers a fiber of about 1.3 km. The field holds up to 65,535
cycles, about 56 km.

The block keeps eight endpoint contexts and releases them only at a core
reset. An endpoint seen after all eight are taken is passed through without
local answers, as the interface document's known limitations say.

A bulk stream does not reach line rate in this release (see the interface
document, Known limitations). A stream of one IN endpoint keeps its
short-fiber rate up to a round trip of about 27 us, which is roughly 2.7 km of
fiber, because it has the fourteen slots of the prefetch pool. A stream of
one OUT endpoint has the far slots that the idle contexts leave it, seven when
it is the only endpoint in use, and keeps its rate up to a round trip of
about 10 us, roughly 1 km. A longer fiber works at a lower rate, as the notes
on release 1.6 give.
