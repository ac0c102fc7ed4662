Highworth-L1 interface
======================

Highworth-L1 is the L1 data cache of one GPU compute unit. It takes up to two
64-byte requests per cycle from the coalescer on ports 0 and 1, and answers each
one on the response port of the same number. Stores write through to the memory
fabric. Misses read one 64-byte sector from the fabric and get it back as a fill
beat. This document gives what is seen at the ports and at the configuration
registers, and the outcome wherever two requests meet on one address or
resource. The bank boundary, which is internal, is given at the end for the
integration of the hardened bank.

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

Ports
-----

In the tables, ``p`` is 0 or 1.

.. list-table:: Request ports (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reqp_valid``
     - in
     - 1
     - A request is offered
   * - ``reqp_ready``
     - out
     - 1
     - The cache accepts it; a request transfers in a cycle where both are high
   * - ``reqp_opcode``
     - in
     - 3
     - Operation (table below)
   * - ``reqp_scope``
     - in
     - 2
     - Scope: 0 workgroup, 1 agent, 2 system, 3 reserved
   * - ``reqp_addr``
     - in
     - 48
     - Byte address. Bits [5:0] are ignored for loads and stores
   * - ``reqp_tag``
     - in
     - 8
     - Requester's tag, returned with the response
   * - ``reqp_data``
     - in
     - 512
     - Store data, byte ``i`` in bits ``[8i+7:8i]``; configuration write data in [63:0]
   * - ``reqp_mask``
     - in
     - 64
     - Store byte enables

A request that has not been accepted may be changed or withdrawn.

.. list-table:: Response ports (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rspp_valid``
     - out
     - 1
     - One response, for one cycle. There is no ready, the register file always accepts
   * - ``rspp_tag``
     - out
     - 8
     - Tag of the request answered
   * - ``rspp_status``
     - out
     - 2
     - 0 OK, 1 request error, 2 fabric error, 3 never sent
   * - ``rspp_data``
     - out
     - 512
     - Load data, or configuration read data in [63:0]; zero otherwise

.. list-table:: Fabric ports (east edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fab_req_valid``
     - out
     - 1
     - A fabric request is offered; held with its fields until accepted
   * - ``fab_req_ready``
     - in
     - 1
     - The fabric accepts it
   * - ``fab_req_opcode``
     - out
     - 2
     - 0 sector read, 1 sector write; 2 and 3 are never sent
   * - ``fab_req_scope``
     - out
     - 2
     - Scope of the load or store
   * - ``fab_req_id``
     - out
     - 8
     - Read: bank number in [7:5] and fill-tracker entry in [4:0]. Write: bank number in [7:5], zero in [4:0]
   * - ``fab_req_addr``
     - out
     - 42
     - Sector address, bits [47:6] of the byte address
   * - ``fab_req_data``
     - out
     - 512
     - Write data, free in the bytes that ``fab_req_mask`` does not enable; zero for reads
   * - ``fab_req_mask``
     - out
     - 64
     - Write byte enables; zero for reads
   * - ``fab_fill_valid``
     - in
     - 1
     - One fill beat
   * - ``fab_fill_id``
     - in
     - 8
     - ``fab_req_id`` of the read that it answers
   * - ``fab_fill_error``
     - in
     - 1
     - The fabric could not read the sector
   * - ``fab_fill_data``
     - in
     - 512
     - The sector
   * - ``fab_fill_credit``
     - out
     - 1
     - One-cycle pulse, one fill-buffer slot given to the fabric

.. list-table:: Clock, reset and test (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - 1.2 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Active low; asserts asynchronously, released through a synchroniser
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Held high in every test mode; bypasses the reset synchroniser
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs, chain ``k`` runs through bank ``k``
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

Operations
----------

.. list-table::
   :header-rows: 1

   * - ``reqp_opcode``
     - Operation
     - Response
   * - 0
     - Load of the sector at ``reqp_addr[47:6]``
     - OK with the sector, or fabric error
   * - 1
     - Store of the bytes of ``reqp_data`` that ``reqp_mask`` enables
     - OK once the fabric has accepted the write
   * - 2
     - Acquire at ``reqp_scope``
     - OK when done; request error for scope 3
   * - 3
     - Configuration read, port 0 only
     - OK with the register in [63:0], or request error
   * - 4
     - Configuration write, port 0 only
     - OK, or request error
   * - 5 to 7
     - Reserved
     - Request error

Every accepted request gets exactly one response, on the response port of
the same number, carrying its tag. A request that gets a request error has no
other effect. Responses on one port can return out of request order, since
banks and misses differ in latency. The tag lets the requester match them.

Loads return the whole sector and ignore ``reqp_mask``. A store with an empty
mask is handled as any other store. A store hits only when its sector is
valid. A store to an invalid sector of a present line is a miss. A store
that misses changes no tag word, neither the owned flag nor the written
sectors. A partial store, one whose
mask enables part of a 16-byte word, takes its bank for two cycles, whether
it hits or not. A load or store does not check its scope,
and passes it to the fabric.

Load-hit latency is at most 9 cycles from the accepting edge to the edge at
which ``rspp_valid`` is sampled, at the farthest bank with no contention.
Peak throughput is one request per port per cycle, when the two ports address
different banks and no bank is sent more than 4 accesses in any 7 cycles. Two requests for one bank in one cycle take two cycles. One
bank takes at most 4 accesses in any 7 cycles, the round trip of its input
credits, so a stream that stays on one bank runs at about half rate.

Acquire
~~~~~~~

A workgroup-scope acquire is answered at once and changes nothing.

An agent- or system-scope acquire is a barrier. From the cycle after the one
in which it is accepted, ``req0_ready`` and ``req1_ready`` stay low until its
response. It is
performed after every request accepted before it on its own port. Requests that
the other port accepted but the cache had not yet sent to a bank are performed
after it, which acquire ordering allows. While the barrier lasts, the other
port issues nothing, not even requests that would be answered in the west
strip. When both ports present a barrier acquire in one cycle, port 0's is
performed first, and ready stays low until both are answered. Ready rises
again in the cycle of the last response. Each bank marks every fill in flight
as stale, and then scans its 64 sets. A line that is not owned is dropped. An
owned line keeps only its written sectors valid. A stale fill returns its data
to its load and is not installed. After the acquire, a written sector that the
cache still holds returns this compute unit's last store to it, even when
another agent wrote the sector later. Bytes of such a sector that this compute
unit did not store keep the data that the cache filled, which can be older
than the acquire. Every other sector returns data no
older than any write that the fabric accepted before the acquire was sent to
the banks. On an idle cache the response comes within 80
cycles of acceptance.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Configuration reads and writes are accepted on port 0 only. The register is
selected by ``req0_addr[7:0]``. Any other address, including one with a
nonzero bit in ``req0_addr[47:8]`` or an offset between registers, gets a
request error. A write takes ``req0_data[63:0]`` and ignores the mask. A write
to ``ID`` gets a request error and changes nothing. Bits of a register that
the table does not name read as zero. A write is seen by every request
accepted in or after the cycle of its response. Configuration packets on
port 0 are performed in acceptance order, so a read returns every write
accepted before it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - read
     - [7:0] banks (8), [15:8] sets per bank (64), [23:16] ways (4), [31:24] fill-tracker entries per bank (32)
   * - 0x08
     - ``ECC_COUNT``
     - read, write clears
     - [31:0] lookups that corrected a single-bit tag error, [63:32] lookups that found a double-bit tag error; both saturate. A write clears the errors of every request answered before the write was accepted and keeps those of every request accepted with it or later; for others either may happen
   * - 0x10
     - ``ECC_INJECT``
     - read and write
     - [0] enable, [1] flip two bits, [4:2] bank, [10:5] set, [14:11] way mask, [20:15] first bit, [26:21] second bit

While ``ECC_INJECT`` is enabled, every tag word that the selected bank writes
into a selected way of the selected set has the first bit inverted, and the
second as well when [1] is set. Bit numbers above 46 name unused bits and
have no effect, and equal bit numbers flip one bit. This includes the corrected word that an ECC
write-back writes, so an enabled injection behaves as a stuck bit. Reset
clears all three registers.

Replacement
~~~~~~~~~~~

A line is present in a way when the way's tag matches and at least one of
its sectors is valid. A fill of a sector that is already valid writes
nothing. A fill of a sector whose line is present writes that
way. Otherwise it takes the lowest-numbered way with no valid sector, and
when every way has one, the pseudo-LRU way of the set. Each set has three
pseudo-LRU bits, cleared by reset. Bit 0 chooses the half (1 selects ways 2
and 3), bit 1 the way within ways 0 and 1, and bit 2 the way within ways 2
and 3. A load hit, a store hit and a fill that writes way ``w`` set bit 0 to
the inverse of ``w[1]``, and bit 1 (for ways 0 and 1) or bit 2 (for ways 2
and 3) to the inverse of ``w[0]``. The victim is read from the bits as they
stand when the fill is looked up, so an access to the same set in the cycle
ahead may not have updated them yet. With one request at a time, the
victim is exactly the way the bits name.

Tag errors
~~~~~~~~~~

Every tag word carries a SECDED code. A single-bit error is corrected, the
corrected word is written back, and the access is performed again. An access
is performed again at most once for an ECC error, and then compares on the
corrected word. A double-bit error makes the way a miss, and the line is
dropped. Both are counted in ``ECC_COUNT``, once per lookup. A fill install
and each step of an acquire scan are lookups too, so a load that misses on a
stuck bit can count twice. A store whose lookup reads any
tag word of its set with an error writes neither data nor tag in that lookup.
It is performed again and then compares on the corrected words, so a corrupted
tag can never lead a store into another line, and a stuck bit does not stop
the store.

Fabric contract
---------------

- A request transfers when ``fab_req_valid`` and ``fab_req_ready`` are both
  high. The cache holds ``fab_req_valid`` and every field until then.
- A read is answered by exactly one fill beat with its ``fab_req_id``. Beats may
  come in any order.
- The fabric makes accepted writes visible in acceptance order, and performs
  each read after every write accepted before it and before every write
  accepted after it.
- The cache has an 8-slot fill buffer. The fabric sends a beat only when it
  holds a credit, and spends one credit a beat. The cache returns one credit per
  ``fab_fill_credit`` pulse: 8 after the reset initialisation ends, and then one
  as each slot is emptied.
- While ``rst_n`` is low, the fabric sets its credit count to zero and drops the
  fill of every read that it accepted before ``rst_n`` rose.

A fill beat with ``fab_fill_error`` set answers its load with status 2 and the
beat's data, and is not installed.

Reset
-----

``rst_n`` must stay low for at least 8 cycles of ``clk``. While it is low,
``reqp_ready``, ``rspp_valid``, ``fab_req_valid`` and ``fab_fill_credit`` are
low. They go low as soon as ``rst_n`` falls, without waiting for a clock edge.
The coalescer holds ``reqp_valid`` low while ``rst_n`` is low, and the register
file ignores the response ports.

Requests in flight when ``rst_n`` falls are dropped without a response. After
``rst_n`` rises, every bank writes an invalid word into each of its tag entries.
The ready outputs rise at the 72nd rising edge of ``clk`` after ``rst_n``
rises, and the 8 fill credits pulse at the next 8 edges. A request offered in the first cycle of ready is
accepted and served as on any cold cache. The configuration registers are at
their reset values.

When requests meet
------------------

"Older" means accepted earlier on the same port, or answered before the other
was offered. Requests that meet in any other way are in free order: the outcome
is that of one of the two orders, and the table says which one where it is
fixed.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both ports in one cycle, one bank, any addresses, also the two sectors of one line
     - The bank takes one in each of two cycles. Which goes first is decided by a round robin kept for each bank, so the order is free. A load and a store to one sector return data with or without the store's bytes. Two stores to one sector leave the cache and the fabric with the same order of the two.
   * - Both ports in one cycle, different banks
     - Both go in the same cycle. No order between them.
   * - Load behind an older store to one sector
     - The load returns the store's bytes. On a hit it reads the merged line; on a miss its fabric read follows the store's write.
   * - Store behind an older load to one sector
     - The load returns data without the store's bytes.
   * - Two stores to one sector on one port
     - Performed in order, in the cache and at the fabric.
   * - Store against a fill in flight for the same sector
     - The fill is marked not to install, also when its read has not yet left the bank. Its load returns the fill's data, which the fabric read before the write. The next load of the sector misses and reads the new data.
   * - Second load miss to a sector whose fill is in flight
     - It takes its own fill-tracker entry and fabric read. Both loads get their fills. The first fill to arrive installs the sector, and the second finds it valid and does not write it.
   * - Agent or system acquire against fills and misses in flight
     - They are marked stale before the scan. They return data to their loads and are not installed.
   * - Agent or system acquire against stores in flight
     - A store accepted before the acquire on the same port has updated its line before the scan, so its written sector stays valid. Its response can come after the acquire's. A store on the other port not yet sent to a bank is performed after the acquire.
   * - Fill install against the scan
     - No fill installs during the scan: all fills in flight are stale, and no request is accepted until the acquire is answered.
   * - Fill install against the reset initialisation
     - Cannot meet. Credits are returned only after the initialisation.
   * - Access one cycle behind a tag write to its set (fill install, store hit, ECC write-back)
     - It waits one cycle at the bank input, and sees the written word.
   * - Partial store behind a partial store to one 16-byte word
     - The first store's merged write completes before the second reads the word, so both stores' bytes are kept.
   * - Load or store without a fill-tracker entry or fabric-queue slot
     - It is sent through the bank pipeline again later. Younger accesses in that bank follow it in order, so no access overtakes an older one in its bank. Fills keep installing, so fills drain whatever ``fab_req_ready`` does.
   * - 33rd outstanding miss in one bank
     - It waits, as above, until a fill frees an entry.
   * - Configuration packet on port 1, reserved opcode, acquire of scope 3, configuration address not in the register table
     - Request error, no other effect.
   * - Configuration write followed by a load on port 0
     - The load sees the new setting once the write has been answered.
   * - ``rst_n`` falls in mid-traffic
     - Every request in flight is dropped without a response, the outputs close at once, and the fabric drops its fills.
   * - Request in the first cycle of ready after reset
     - Accepted and served normally, from a cold cache.

Bank boundary
-------------

Each bank is the hardened partition ``l1_bank``, placed eight times. Every input
is registered inside the bank at its edge, and every output leaves the bank from
a flip-flop. The top registers each bus once per column. Flow control across the
boundary uses credits, so no combinational path crosses it.

.. list-table:: Bank ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock; synchronous active-low reset from the top's reset station
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, to the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Two scan chains
   * - ``req_valid``
     - in
     - 1
     - An access for this bank
   * - ``req_op``
     - in
     - 2
     - 0 load, 1 store, 2 acquire (agent or system)
   * - ``req_port``
     - in
     - 1
     - Request port that the response goes to
   * - ``req_tag``
     - in
     - 8
     - Requester's tag
   * - ``req_scope``
     - in
     - 2
     - Scope
   * - ``req_line``
     - in
     - 32 (33 with 4 banks)
     - Address tag, ``addr[47:16]`` (``addr[47:15]`` with 4 banks)
   * - ``req_set``
     - in
     - 6
     - Set, ``addr[15:10]`` (``addr[14:9]`` with 4 banks)
   * - ``req_sector``
     - in
     - 1
     - Sector, ``addr[6]``
   * - ``req_data``, ``req_mask``
     - in
     - 512, 64
     - Store data and byte enables
   * - ``req_credit``
     - out
     - 1
     - Pulse: one input-queue entry freed (4 entries)
   * - ``fill_valid``, ``fill_entry``, ``fill_error``, ``fill_data``
     - in
     - 1, 5, 1, 512
     - A fill beat for tracker entry ``fill_entry``
   * - ``fill_credit``
     - out
     - 1
     - Pulse: one fill-queue entry freed (2 entries)
   * - ``rsp_valid``, ``rsp_port``, ``rsp_tag``, ``rsp_status``, ``rsp_data``
     - out
     - 1, 1, 8, 2, 512
     - A response, sent only with a response credit; ``rsp_data`` is zero when the response carries no data
   * - ``rsp_credit``
     - in
     - 1
     - Pulse: one entry of the bank's response buffer at its column freed (3 entries)
   * - ``fab_valid``, ``fab_op``, ``fab_scope``, ``fab_entry``, ``fab_line``, ``fab_set``, ``fab_sector``, ``fab_data``, ``fab_mask``
     - out
     - 1, 1, 2, 5, 32 (33 with 4 banks), 6, 1, 512, 64
     - A fabric request, sent only with a fabric credit. ``fab_op`` is 0 for a read and 1 for a write. A read carries zero data and mask
   * - ``fab_credit``
     - in
     - 1
     - Pulse: one entry of the bank's fabric buffer at its column freed (2 entries)
   * - ``fab_ack``
     - in
     - 1
     - Pulse: the fabric accepted this bank's oldest unacknowledged write; ignored when none is outstanding
   * - ``acq_done``
     - out
     - 1
     - Pulse: an acquire has finished in this bank
   * - ``init_done``
     - out
     - 1
     - High once the reset initialisation has finished
   * - ``ecc_single``, ``ecc_double``
     - out
     - 1
     - Pulses, one per lookup that reads at least one tag word with that error
   * - ``inject_enable``, ``inject_two``, ``inject_set``, ``inject_ways``, ``inject_bit_a``, ``inject_bit_b``
     - in
     - 1, 1, 6, 4, 6, 6
     - Error injection, decoded for this bank

Credit counts start full after reset on both sides. A bank sends no credit for
the entries that reset empties. The top sends an acquire to all eight banks in
one cycle, and only when each of them holds an input credit. It answers the
acquire after it has seen ``acq_done`` from all eight.

Tag word
~~~~~~~~

The scope field holds the widest scope of the stores that hit the line. No
operation of this revision reads it. A way whose word has a double-bit error
counts as having no valid sector when a fill chooses its way.


.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [32:0]
     - Address tag; bit 32 is zero with 8 banks
   * - [34:33]
     - Sector valid
   * - [35]
     - Owned
   * - [37:36]
     - Scope of the widest store
   * - [39:38]
     - Written sectors
   * - [46:40]
     - SECDED check bits over [39:0]
   * - [63:47]
     - Zero
