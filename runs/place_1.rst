First placed trial
==================

The first synthesis of the full RTL (commit 7a74ecb) gave 44,475 standard cells and 11 macros,
with 8,142 scan flops and 83 clock gates (78 from synthesis, 5 root gates). The cell area with
macros was 20,638 um2, of which 14,551 um2 are macros. At 52% starting utilization that gives a
core of 231.3 x 173.3 um.

scan_en tree
------------

Timing-driven placement left the 8,225 SE pins of ``scan_en`` to the repair step, which built
them into one long chain of buffers. The worst path in the flow's own mode (``scan_en`` free and
timed with a 590 ps budget) went through eleven repair buffers::

    scan_en (in) -> wire1120 -> load_slew1119 -> ...           592 ps of buffers
    u_response.lookup_rsp_entry[24]$_SDFFCE_PP0P_/SE           slack -1270.73 (VIOLATED)

We now build a planned fanout tree for ``scan_en`` after a quick placement and ahead of the
timing-driven one, by bisecting the loads by location with 24 loads a buffer (343 BUFx4, 15 BUFx8
and one BUFx12f at the root). The worst SE path then had +75 ps before repair, and no SE pin is
among the failing endpoints.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS at SS (ps)
     - -1,271
     - -101
   * - TNS at SS (ns)
     - not read
     - -5.59 (197 endpoints)
   * - Cells after placement
     - 43,717
     - 43,717
   * - Utilization
     - 52.5%
     - 52.5%

All 197 failing endpoints fall in three RTL path groups:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
     - Path
   * - ``u_miss_table.loaded_index``
     - ``u_miss_table.fetch_key``, ``fetch_line``
     - -101
     - fetch picker: a ripple of about ten AO21 gates, then a 32:1 entry mux whose select fans out
       to 62 bits
   * - a select flop with fanout 66
     - tag macros' ``wd_in``, ``we_in``, ``ce_in``
     - -53
     - tag write mux straight into the macro pins
   * - ``u_issue.source_fill_set``
     - ``u_tag_store.plru``
     - -10
     - 256:1 read of the set's pseudo-LRU bits, victim choice and write decode in one cycle

A trial global route (not part of the flow) on M2 to M7 had no overflow at 13.8% usage. The cell
list in this run still removed every xpNN drive. The list was corrected afterwards to remove only
xp33, xp5 and xp67, as the requirements state, so the next synthesis can use the xp25, xp75 and
xp2 cells. Not run: clock trees, hold repair, routing.
