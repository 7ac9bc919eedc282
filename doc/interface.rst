Mahogany-CSE interface
======================

This is what the collective scan engine (``cse_top``) shows at its ports and
registers. The behaviour of the scan itself, the pipeline and the floorplan are
in the design specification. Everything a testbench needs to check the block
from its pins is here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``
     - in
     - core clock, 0.98 ns (0.94 ns after the timing ECO); 10 ns in scan shift
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin
   * - ``axi_aclk``
     - in
     - register port clock, twice the ``clk`` period, rising edges aligned with ``clk``
   * - ``axi_aresetn``
     - in
     - register port reset, active low, asynchronous at the pin

``axi_aclk`` is derived from the same source as ``clk`` and is synchronous to
it. Every rising edge of ``axi_aclk`` coincides with a rising edge of ``clk``.

Each reset passes through a two-stage synchronizer in its own clock domain. The
internal reset of a domain asserts two or three of its clock edges after the
pin falls and releases two or three edges after the pin rises.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 8 ``clk`` cycles
     - 2 synchronizer stages, 1 edge to clear the core registers, and the
       register port must see the core reset on at least one ``axi_aclk``
       edge with its synchronizer latency (4 ``clk`` cycles), rounded up to
       the next power of two
   * - ``axi_aresetn``
     - 4 ``axi_aclk`` cycles (8 ``clk`` cycles)
     - 2 synchronizer stages, 1 edge to clear the slave and 1 ``axi_aclk``
       cycle in which the core side of the handshake sees the reset

A reset shorter than its minimum has an undefined effect. The two resets may
be asserted and released in any order and in any cycle relative to each other.

While the core is in reset:

- no child or parent flit is accepted (``*_rx_valid`` is ignored),
- no credit is returned (``*_rx_credit`` is low),
- every ``*_tx_valid`` is low and received ``*_tx_credit`` pulses are ignored,
- the register port holds ``axi_awready``, ``axi_wready`` and ``axi_arready``
  low, and an access that was accepted before the core reset asserted
  completes with SLVERR (a read then returns 0),
- the pass-through bus keeps running (its stages are not reset).

The register port's ready outputs are low from the fourth ``clk`` edge after
``rst_n`` falls until the internal core reset releases, and an access accepted
in between completes with SLVERR and, if it is a read, returns 0. All ready and valid outputs of the register
port are low from the third ``axi_aclk`` edge after ``axi_aresetn`` falls.
Both resets must be asserted at power-up. Until the register port's own reset
has acted, its outputs are undefined; the fourth-edge rule applies to later
core resets.

A core reset clears every context, every credit counter, every buffer, the
totals queue and every register (``ROOT`` and the error registers too).

A reset of the register port alone (``axi_aresetn``) clears the AXI4-Lite
slave and the core side of its handshake. An access that the slave has
accepted (valid and ready high at an ``axi_aclk`` edge) and not yet answered is
lost, with no response, though such a write may have taken effect. A write that
was not accepted never acts. The engine, its contexts and its registers keep running and keep
their values. While the register port is in reset, all of its ready and valid
outputs are low.

After a core reset ends, the engine waits ``CREDIT_START_DELAY`` = 12 cycles
after its internal reset releases, and then returns its whole receive buffer on
each link as one credit pulse a cycle: 6 pulses on each ``chN_rx_credit`` and
8 on ``par_rx_credit``. The first of these pulses appears at the pins between
14 and 17 ``clk`` cycles after ``rst_n`` rises at the pin, counting the cycle
that begins at the first rising edge after the pin rises as cycle 0. The
engine's transmit credit counters start at zero.

A link partner must be reset with the core and stay in reset for at least the
core reset's minimum length. Its reset pin must rise within 8 cycles before or
after ``rst_n`` rises at the engine's pin, and its own synchronizer may hold
its logic in reset for up to 3 more cycles. Its receiver must wait 12 cycles
after its logic leaves reset before it returns its buffer. The engine's internal reset
releases up to 3 cycles after its pin, so with a wait of only 8 cycles a
partner that left reset 5 or more cycles earlier would return credits that the
engine, still in reset, ignores.

Links
-----

The eight child links ``ch0_`` to ``ch7_`` and the parent link ``par_`` share
one format. On a child link, ``rx`` carries contributions from the child into
the engine and ``tx`` carries the child's results out. On the parent link,
``par_tx`` carries group totals up to the parent and ``par_rx`` carries offsets
back down.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``X_rx_valid``
     - in
     - 1
     - a flit is on the link in this cycle
   * - ``X_rx_data``
     - in
     - 128
     - element 0 in bits 63:0, element 1 in bits 127:64
   * - ``X_rx_ctx``
     - in
     - 4
     - context
   * - ``X_rx_beat``
     - in
     - 4
     - beat index, from 0 in order
   * - ``X_rx_last``
     - in
     - 1
     - last beat of the contribution
   * - ``X_rx_op``
     - in
     - 4
     - op code, bit 3 selects the exclusive scan
   * - ``X_rx_credit``
     - out
     - 1
     - one pulse for each freed slot of the engine's receive buffer
   * - ``X_tx_valid``
     - out
     - 1
     - a flit is on the link in this cycle
   * - ``X_tx_data``
     - out
     - 128
     - as ``rx_data``
   * - ``X_tx_ctx``
     - out
     - 4
     - context
   * - ``X_tx_beat``
     - out
     - 4
     - beat index
   * - ``X_tx_last``
     - out
     - 1
     - last beat
   * - ``X_tx_op``
     - out
     - 4
     - op code
   * - ``X_tx_credit``
     - in
     - 1
     - one pulse for each slot that the partner's receive buffer frees

``X`` is ``ch0`` to ``ch7`` or ``par``. Every port is sampled and driven on the
rising edge of ``clk``. A flit is one cycle with ``valid`` high. The sideband
fields are only meaningful in that cycle, and the engine's ``tx`` sideband and
data outputs are undefined in cycles without ``valid``.

Credits
~~~~~~~

The receiver owns a buffer and returns one credit pulse (``rx_credit`` high for
one cycle) for each slot that it frees. A sender may send one flit for each
credit that it holds. The engine's child receive buffers hold 6 flits and its
parent receive buffer holds 8. When no network read holds the buffer, the
credit for a flit is on ``X_rx_credit`` 2 cycles after the flit was at the
``X_rx`` pins. A credit is only returned for a flit that took a
slot: a flit that arrives while the buffer is full is dropped with no credit and
is an overflow error. A flit that breaks a rule below still took a slot, so its
credit is returned after it is dropped.

The engine's transmit counters count up to 15 credits. A credit pulse that would
take a counter past 15 is a credit error, and the counter stays at 15. A link
partner may therefore grant at most 15 slots.

Contributions
~~~~~~~~~~~~~

A child sends a contribution of 1 to 16 beats on a context, with ``beat`` from 0
in order and ``last`` on the final beat. Every beat of one child's contribution
carries the same op code. The children of one context must agree on op bits 2:0
and on the length. Op bit 3 is each child's own choice (inclusive or
exclusive). A child may start on a context again only after it has received
every result beat of its previous scan on that context. Beats of different
contexts may interleave on one link.

Ops:

.. list-table::
   :header-rows: 1

   * - Code (bits 2:0)
     - Op
     - Identity
   * - 0
     - wrapping 64-bit sum
     - 0
   * - 1
     - signed minimum
     - ``0x7fff_ffff_ffff_ffff``
   * - 2
     - signed maximum
     - ``0x8000_0000_0000_0000``
   * - 3
     - bitwise AND
     - all ones
   * - 4
     - bitwise OR
     - 0
   * - 5
     - bitwise XOR
     - 0

Codes 6 and 7 (6, 7, 14 and 15 with bit 3) are illegal.

Results and totals
~~~~~~~~~~~~~~~~~~

For one element position of beat ``b`` of context ``c``, with contributions
``x0`` to ``x7`` from children 0 to 7 and parent offset ``O``:

- child ``i`` with op bit 3 clear receives ``O op x0 op ... op xi``,
- child ``i`` with op bit 3 set receives ``O op x0 op ... op x(i-1)``, which is
  ``O`` for child 0,
- the parent receives the total ``x0 op ... op x7`` on ``par_tx``.

Each 64-bit element of a beat is scanned on its own. Every result flit to child
``i`` carries the context, the beat index, ``last`` on the final beat, and child
``i``'s own op code. A total flit carries the context, the beat index, ``last``
on the final beat and op ``{1, op[2:0]}``. Totals of one context leave in beat
order, and all eight children receive the result of one beat in the same cycle.

The parent returns one offset beat for each total beat, on ``par_rx``, with the
total's context and beat index, in beat order within a context. Offset beats of
different contexts may interleave. The ``op`` and ``last`` fields of an offset
beat are not checked. Offset beat ``b`` is accepted as soon as total beat ``b``
of that context has left on ``par_tx``.

A context whose ``ROOT`` bit is set sends no totals and takes the identity as
its offset. Its results start as soon as its scan has crossed the prefix
network. The ``ROOT`` bit is taken when the first beat of a scan arrives on the context
(the context leaves the free state), and each child's op code with that child's
own first beat, so a later write to ``ROOT`` applies to the next scan on that
context.

A scan whose context is stopped sends no further results, and its children
abandon it. Software stops every child of the scan from sending on the
context, waits until each child has had every flit that it sent on the context
credited back, and then writes ``CTX_CLEAR``. The children may start a new scan
on the context once ``CTX_BUSY`` reads 0 for it, and discard any result beat of
the stopped scan that reaches them before then.

Example (sum, one element shown, not root, children 1 and 5 exclusive, the
others inclusive): contributions 1, 2, 3, 4, 5, 6, 7, 8 give a total of 36 with
op 8. With the parent's offset 100, children 0 to 7 receive 101, 101, 106,
110, 115, 115, 128 and 136.

Downsweep latency
~~~~~~~~~~~~~~~~~

When no other access contends for the offset banks and every child has a
transmit credit, a result beat is at the ``chN_tx`` pins 4 cycles after its
offset beat was at the ``par_rx`` pins. The specification's bound is 5 cycles.

Seen from the pins, an offset beat is uncontended when no scan is between its
last contribution beat at the ``chN_rx`` pins and its last total at ``par_tx``
(for a root scan, its last result) from 2 cycles before the offset beat to 5
cycles after it, every child holds a credit, and no contended offset beat is
still ahead of it.

Order of traffic
~~~~~~~~~~~~~~~~

Ready contexts enter the prefix network oldest first, in the order in which
their last contribution beat was stored. This order can differ from the order
at the pins when receive buffers hold different backlogs, and contexts that
become ready in the same cycle enter lowest-numbered first. A context that is not root enters only
when the totals queue has room for all of its beats, counting the totals of
earlier scans that are still in the network and each parent credit that the
engine holds as a free slot (*Mahogany-CSE design specification, Totals queue
room*). Results of different
contexts may interleave on the child links in any order that keeps each
context's beats in order.

The sustained rate is one 16-beat scan every 32 cycles, because each beat costs
one write and one read on every single-port bank. A scan whose contributions
are already stored crosses the network in 16 consecutive cycles, so its 16
totals leave on ``par_tx`` in 16 consecutive cycles when the parent grants
enough credits.

Errors
------

Every error sets its bit in ``ERR_STATUS``. The first error while
``ERR_FIRST.valid`` is clear is captured in ``ERR_FIRST``. The offending flit is
dropped, and its credit is returned if it took a slot. Errors that name a
context stop that context: it produces no further totals or results until
software writes its bit in ``CTX_CLEAR``. A stop applies from the next cycle:
beats of other children checked in the same cycle are checked as before it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Case
     - Source
     - Stops the context
   * - 0
     - ``ILLEGAL_OP``
     - a beat with op 6, 7, 14 or 15
     - child
     - yes
   * - 1
     - ``OP_MISMATCH``
     - a beat whose op bits 2:0 differ from those of the context's first beat,
       or whose bit 3 differs from that child's first beat
     - child
     - yes
   * - 2
     - ``LENGTH``
     - a contribution that ends at a different length than an earlier one of
       the same scan, or a beat at or past that length
     - child
     - yes
   * - 3
     - ``ORDER``
     - a beat whose index is not the next one of that child's contribution
     - child
     - yes
   * - 4
     - ``NO_LAST``
     - beat 15 without ``last``
     - child
     - yes
   * - 5
     - ``NOT_GATHERING``
     - a beat on a context that is not gathering, or from a child whose
       contribution to it is already complete
     - child
     - yes
   * - 6
     - ``EARLY_OFFSET``
     - an offset beat whose total has not left, out of order, or for a root
       or free context
     - parent
     - yes
   * - 7
     - ``OVERFLOW``
     - a flit into a full receive buffer
     - child or parent
     - yes, the flit's context
   * - 8
     - ``CREDIT``
     - a credit pulse beyond a transmit counter's 15
     - child or parent
     - no

Once a context is stopped, its remaining offset beats are taken from the parent
receive buffer and discarded without waiting for child credits, and its beats
from children are dropped as ``NOT_GATHERING``. A scan that has entered the
prefix network always sends all of its totals, even if its context is stopped
meanwhile.

Writing a context's bit in ``CTX_CLEAR`` frees a stopped context. A context
whose scan has entered the prefix network is freed only after the network has
written the scan's last beat into the offset banks and, if the context is not
root, an offset beat has arrived and been discarded for every beat of the scan,
including totals that were still in the totals queue when the context stopped.
``CTX_STOPPED`` and ``CTX_BUSY`` stay set until then. This keeps an old offset
from being combined with a new scan on the same context, and keeps the parent
from seeing a second contribution. A ``CTX_CLEAR`` bit for a context that is
not stopped has no effect.

An offset beat dropped as ``EARLY_OFFSET`` or ``OVERFLOW`` does not count as
arrived. Offset beats of a stopped context are still checked for order, so the
beats after a dropped one are ``EARLY_OFFSET`` errors, and only a core reset
recovers a context whose parent lost an offset.

A flit that breaks several rules sets only the bit of the first that applies,
in this order: ``ILLEGAL_OP``, ``NOT_GATHERING``, ``OP_MISMATCH``, ``ORDER``,
``NO_LAST``, ``LENGTH``. ``OVERFLOW`` is decided first, because an overflowing
flit takes no slot and is not checked.

Registers
---------

The register port is AXI4-Lite with 12-bit addresses and 32-bit data, on
``axi_aclk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``axi_awvalid``
     - in
     - 1
   * - ``axi_awready``
     - out
     - 1
   * - ``axi_awaddr``
     - in
     - 12
   * - ``axi_wvalid``
     - in
     - 1
   * - ``axi_wready``
     - out
     - 1
   * - ``axi_wdata``
     - in
     - 32
   * - ``axi_wstrb``
     - in
     - 4
   * - ``axi_bvalid``
     - out
     - 1
   * - ``axi_bready``
     - in
     - 1
   * - ``axi_bresp``
     - out
     - 2
   * - ``axi_arvalid``
     - in
     - 1
   * - ``axi_arready``
     - out
     - 1
   * - ``axi_araddr``
     - in
     - 12
   * - ``axi_rvalid``
     - out
     - 1
   * - ``axi_rready``
     - in
     - 1
   * - ``axi_rdata``
     - out
     - 32
   * - ``axi_rresp``
     - out
     - 2

There are no AWPROT or ARPROT ports, and responses are OKAY (00) or SLVERR
(10) only. Byte address bits 1:0 are ignored. An access to an address that
is not listed responds SLVERR, reads 0 and writes nothing. Writes to read-only
registers are ignored and respond OKAY. ``axi_wstrb`` selects the bytes that a
write changes or acts on.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_4501
     - block identifier and version
   * - 0x004
     - ``ROOT``
     - RW
     - 0
     - bits 15:0, one per context: the context has no parent
   * - 0x008
     - ``CTX_CLEAR``
     - WO, reads 0
     - 0
     - bits 15:0, write 1 to free a stopped context
   * - 0x00C
     - ``ERR_STATUS``
     - RW1C
     - 0
     - bits 8:0, one sticky bit per error kind
   * - 0x010
     - ``ERR_FIRST``
     - RO
     - 0
     - bit 31 valid, bits 19:16 kind (the ``ERR_STATUS`` bit index), bits 11:8
       source (0 to 7 a child, 8 the parent), bits 3:0 context (0 for a
       ``CREDIT`` error)
   * - 0x014
     - ``CTX_STOPPED``
     - RO
     - 0
     - bits 15:0, the context is stopped by an error
   * - 0x018
     - ``CTX_BUSY``
     - RO
     - 0
     - bits 15:0, the context is not free, or is stopped

``ERR_FIRST.valid`` is cleared by a write to ``ERR_STATUS`` that leaves every
bit of ``ERR_STATUS`` clear. While valid is clear, ``ERR_FIRST`` reads 0.
Unused bits read 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write to ``ERR_STATUS`` clears a bit in the cycle in which hardware
       sets it
     - the bit stays set; ``ERR_FIRST`` keeps or captures the new error
   * - several errors in one cycle
     - every bit is set; ``ERR_FIRST`` captures one of them, which one is free
   * - a write to ``ROOT`` during a scan on that context
     - the scan keeps the value taken at its first beat
   * - a write to ``ROOT`` in the cycle in which a context's first beat
       arrives
     - the order is free: the scan takes the old or the new value
   * - a ``CTX_CLEAR`` write in the cycle in which an error names that
       context
     - the order is free: the context ends stopped, or freed with the error
       still recorded in ``ERR_STATUS``
   * - first beats from several children on a free context in one cycle
     - the lowest-numbered child's accepted beat sets the op that the others
       are checked against, and the lowest-numbered child whose accepted beat
       ends its contribution sets the length; a dropped beat sets neither
   * - a ``CTX_CLEAR`` write during a healthy scan
     - no effect
   * - a ``CTX_CLEAR`` write to a stopped context whose scan is in the
       network or has not received an offset for every beat
     - the context stays stopped until its scan has left the network and an
       offset has arrived for every beat, and is then freed
   * - a read and a write request in the same ``axi_aclk`` cycle
     - the slave chooses in the cycle before it accepts: a write (AW or W
       valid) is chosen before a read, and a request that arrives in the
       cycle in which another is accepted waits
   * - AW and W in different cycles
     - the slave waits for both and accepts them in the same cycle
   * - a network read and a child write on one partial bank
     - the read goes first; the write waits in the receive buffer, which holds
       back that credit
   * - a network write and a downsweep read on one offset bank
     - the write goes first; the downsweep beat waits
   * - offsets and totals of one context
     - offset beat ``b`` is accepted in any cycle after total beat ``b`` has
       left on ``par_tx``, also while later totals are still leaving

Each AXI4-Lite channel follows the usual rules: ``valid`` stays high until
``ready``, and the slave accepts one access at a time, so ``axi_bvalid`` or
``axi_rvalid`` rises before the next request is accepted. Read data and
responses are held until the master takes them.

Pass-through bus
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``bus_in_data``
     - in
     - 512
     - return bus from the crossbar, north edge
   * - ``bus_in_valid``
     - in
     - 1
     - its valid
   * - ``bus_out_data``
     - out
     - 512
     - the same bus toward the next port group, south edge
   * - ``bus_out_valid``
     - out
     - 1
     - its valid

``bus_out_valid`` is ``bus_in_valid`` delayed by exactly 2 ``clk`` cycles.
While ``bus_out_valid`` is high, ``bus_out_data`` is the ``bus_in_data`` of
two cycles earlier, bit for bit, and while it is low, it holds its last value. The
bus ignores both resets and keeps passing through during a core reset. Its two
valid stages are not reset, so the crossbar must hold ``bus_in_valid`` low for
two cycles after power-up.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable; held low in functional mode
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs while ``scan_en`` is high, low while it is low

In scan shift both clocks run at 100 MHz, in phase, and ``scan_en`` is high.
``scan_en`` is timed on ``clk`` at that rate: a change that reaches the pin at
most 3.0 ns after a ``clk`` rising edge acts at the next rising edge, with no
further wait.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Every scan register
inverts the bit that it shifts, and a chain that holds both clock domains
crosses from ``clk`` to ``axi_clk`` once, behind a lockup latch. The chain
lengths and their order are written by the layout flow with the netlist.

After scan shift, ``bus_out_valid`` is undefined until ``bus_in_valid`` has
been low for two cycles.
