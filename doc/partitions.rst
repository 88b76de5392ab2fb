Partition interfaces
====================

The block is hardened as four instances of ``nmt_bank`` (``u_bank0`` to
``u_bank3``), one ``nmt_msg_engine`` (``u_msg``) and the top, ``gunwale_nmt``.
Every partition port is synchronous to ``clk_core`` and is driven from a
register at the partition's edge, or read into one, except where a row says
otherwise. Shared codes and widths are in ``rtl/common/nmt_pkg.sv``.

Request context
---------------

Requests inside the block carry a 2-bit source and a 15-bit context that the
banks return unchanged with the response.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Core request
     - Network request
   * - source
     - 1:0
     - 0 (core 0) or 1 (core 1)
     - 2
   * - context
     - 14:12
     - 0
     - Requester tile x
   * -
     - 11:9
     - 0
     - Requester tile y
   * -
     - 8
     - 0
     - Requester core port
   * -
     - 7:0
     - Tag
     - Tag

Request data (128 bits) is the operand in bits 63:0. For a compare-and-swap of
either size, bits 63:0 hold the compare value and bits 127:64 the swap value,
each in its low 32 bits for a 32-bit access. A 32-bit operation ignores the
upper half of each 64-bit operand, and every operation but compare-and-swap
ignores bits 127:64.

A response beat is 128 bits. A line read gives two beats (words 0 and 1, then
words 2 and 3, the lower word in bits 63:0). Any other response gives one beat
with its data in bits 63:0, and bits 127:64 zero.

nmt_bank
--------

``BANK_QUEUE_DEPTH`` is a parameter of ``nmt_bank`` with its default set in the
module, and the top does not override it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Bank clock, from its root clock gate in the top
   * - ``rst_core_n``
     - in
     - 1
     - Synchronized core reset, used synchronously
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - Scan chains, stitched after placement (``scan_out`` is 0 in the RTL)
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - Request handshake. ``req_ready`` comes from a register.
   * - ``req_op``, ``req_size``
     - in
     - 4, 1
     - Operation and size
   * - ``req_index``
     - in
     - 10
     - ``{addr[13:7], addr[4:3], addr[2]}``: row, SRAM and half
   * - ``req_data``
     - in
     - 128
     - Request data
   * - ``req_src``, ``req_ctx``
     - in
     - 2, 15
     - Source and context
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - Response handshake. ``rsp_valid`` and the fields come from the response FIFO's head registers, and are held until the beat is taken. ``rsp_ready`` comes from the response crossbar's arbiter, and may depend combinationally on the valid and source of every bank and on the targets' registered space.
   * - ``rsp_data``
     - out
     - 128
     - Response beat
   * - ``rsp_last``, ``rsp_error``
     - out
     - 1
     - Last beat, error (reserved operation)
   * - ``rsp_op``, ``rsp_size``, ``rsp_src``, ``rsp_ctx``
     - out
     - 4, 1, 2, 15
     - The request's operation, size, source and context
   * - ``busy``
     - out
     - 1
     - Registered. High while the input register, queue, pipeline, pending-write buffer or response FIFO holds anything, and low within 3 cycles after the last response is taken.

nmt_msg_engine
--------------

The link ports have the names and meaning of the top's ports and connect to
them directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Free-running core clock
   * - ``rst_core_n``
     - in
     - 1
     - Synchronized core reset, used synchronously
   * - ``rst_core_async_n``
     - in
     - 1
     - The core reset pin, used only to force the link valid and credit outputs low
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - Scan
   * - ``link_req_*``, ``link_rsp_*``
     -
     -
     - Router links, as at the top
   * - ``own_x``, ``own_y``
     - in
     - 3, 3
     - This tile's coordinates (``OWNER_MAP``)
   * - ``out_req_valid``, ``out_req_ready``
     - in, out
     - 1
     - Remote requests and fences from the request crossbar
   * - ``out_req_op``, ``out_req_size``, ``out_req_port``, ``out_req_tag``
     - in
     - 4, 1, 1, 8
     - Request fields and the requesting core port
   * - ``out_req_dest``
     - in
     - 6
     - Owner tile ``{y, x}``
   * - ``out_req_offset``, ``out_req_data``
     - in
     - 14, 128
     - Offset at the owner, request data
   * - ``net_req_valid``, ``net_req_ready``
     - out, in
     - 1
     - Network requests to the request crossbar
   * - ``net_req_op``, ``net_req_size``, ``net_req_offset``, ``net_req_data``, ``net_req_ctx``
     - out
     - 4, 1, 14, 128, 15
     - Request fields and context
   * - ``net_rsp_valid``, ``net_rsp_ready``
     - in, out
     - 1
     - Bank responses to network requests, from the response crossbar
   * - ``net_rsp_data``, ``net_rsp_last``, ``net_rsp_error``, ``net_rsp_op``, ``net_rsp_size``, ``net_rsp_ctx``
     - in
     - 128, 1, 1, 4, 1, 15
     - Response beat and the request's fields
   * - ``port0_rsp_valid``, ``port0_rsp_ready`` (and ``port1_``)
     - out, in
     - 1
     - Responses for a core port: remote responses and fence answers
   * - ``port0_rsp_data``, ``port0_rsp_tag``, ``port0_rsp_last``, ``port0_rsp_error``, ``port0_rsp_line`` (and ``port1_``)
     - out
     - 128, 8, 1, 1, 1
     - Beat as from a bank. ``line`` is high on both beats of a line read.
   * - ``pending0``, ``pending1``
     - out
     - 9
     - Remote requests outstanding per core port
   * - ``in_req_count``, ``in_rsp_count``, ``out_req_count``
     - out
     - 7
     - Queue occupancy in flits
   * - ``evt_remote_sent``, ``evt_remote_served``, ``evt_dropped``
     - out
     - 1
     - One-cycle event pulses
   * - ``evt_flit_in``, ``evt_flit_out``
     - out
     - 2
     - Flit events, bit 0 request network, bit 1 response network

gunwale_nmt
-----------

The top's own logic is the two core port stages, the request and response
crossbars, the four root clock gates and their enables, the counters and the
registers of ``OWNER_MAP`` and ``THRESHOLDS``, the AHB-Lite slave, the interrupt
and the reset synchronizers. Its ports are in the interface specification.

Scan chains at the top ports:

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - 15:0, 31:16, 47:32, 63:48
     - ``u_bank0`` to ``u_bank3``
   * - 79:64
     - ``u_msg``
   * - 87:80
     - Top, ``clk_core``
   * - 89:88
     - Top, ``clk_fabric``
