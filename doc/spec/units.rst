Core units and their interfaces
-------------------------------

The core runs on core_clk alone. Its units pass work through valid/ready
streams: a transfer happens in a cycle where both valid and ready are high,
valid never waits for ready, and the payload holds while valid is high and
ready is low. Every unit resets with the core domain reset (rst_n, asserted
asynchronously, released synchronously).

Packet flow
~~~~~~~~~~~

=============  =======================================================  ==========================
Unit           Work                                                      Output
=============  =======================================================  ==========================
ingress        round-robin arbiter over the four receive bridges,        context stream, frame
               one whole frame at a time; parser (first six beats);      store writes
               order-domain hash; tagger (sequence number per domain);
               frame store writes in 64-byte cells
lookup         context ring of 128 contexts; issue to the two tree       dispatch stream
               walkers alternately and to both hash probes; action
               table; result merge in ingress order; commit window
dispatch       one path per packet; CPU copy into the packet buffer;     egress descriptors, host
               reorder with holds, drop tokens and timeouts              frames, frees
egress         per-port egress queues capped in cells; beat-             transmit bridge writes
               interleaved egress bus; frame reads from the frame
               store or the packet buffer
host port      message framing on the USB byte streams; register         register bus, table
               bus; update engine with staging and commit; table         writes, CPU returns
               readback; CPU frames both ways
statistics     port, global and rule counters in block RAM               register reads
trace          one record per dispatched packet and per sequence         records to the memory
               fault; triggers; gap records                              domain
=============  =======================================================  ==========================

Context stream (ingress to lookup)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  ==========================================================
Signal        Width  Meaning
============  =====  ==========================================================
ctx_valid     1      a context is offered
ctx_ready     1      the lookup unit takes it
ctx           576    context_t: key, port, length, parse flags, domain,
                     sequence number, head cell of the frame in the frame store
============  =====  ==========================================================

The ingress unit offers a context only after the frame's last beat is in the
frame store, so the frame is whole when the packet is dispatched.

Dispatch stream (lookup to dispatch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ========================================================
Signal          Width  Meaning
==============  =====  ========================================================
disp_valid      1      a retired packet is offered, in ingress order
disp_ready      1      the dispatcher takes it
disp_path       2      path_e from the winning action (before queue checks)
disp_port       2      egress port of a bypass
disp_rule       12     winning rule, 0 for no match
disp_error      1      an engine reported an error (path is CPU)
disp_no_match   1      no valid result (path is CPU)
disp_ctx        576    the packet's context
disp_gen        8      table generation seen by the lookups
disp_engines    42     engine_result_t for tree, flow and destination
==============  =====  ========================================================

Table write port (host port to lookup)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The update engine asks for a window with upd_req. The lookup unit stops
issue, waits until every issued packet has passed the merge's action-table
reads, and raises upd_grant. While upd_grant is high the update engine drives
one codeword a cycle. It drops upd_req after the last word. The lookup unit
then increments the generation and reopens issue.

==============  =====  ========================================================
Signal          Width  Meaning
==============  =====  ========================================================
upd_req         1      a window is wanted
upd_grant       1      lookups drained, writes allowed
upd_we          1      write one codeword
upd_table       2      table number
upd_addr        13     word address within the table
upd_word        72     codeword, check bits already computed
upd_bump_gen    1      with the last word: this window ends a transaction
gen             8      current generation
rb_req          1      a table readback, served inside a window
rb_table        2
rb_addr         13
rb_valid        1      rb_word is valid
rb_word         72     the codeword as stored
==============  =====  ========================================================

Frame store port (ingress to dispatch)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ========================================================
Signal          Width  Meaning
==============  =====  ========================================================
fs_alloc_valid  1      a free cell is offered from the in-flight share
fs_alloc_ready  1      the ingress unit takes it
fs_alloc_cell   9      the cell
fs_we           1      write one beat
fs_waddr        11     cell and beat (4 beats of 16 bytes a cell)
fs_wdata        128    beat, byte i in bits [8i+7:8i]
fs_link_we      1      link a cell to the next cell of its frame
fs_link_cell    9
fs_link_next    9
fs_abort        1      the frame being written is abandoned; its cells are
                       freed (receive side reset or flush)
==============  =====  ========================================================
