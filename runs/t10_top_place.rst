Run t10: the top placed on the depth-16 partition
=================================================

Run t10 takes the top of commit 2cb8670 (registered partition boundary,
``TRACKER_DEPTH`` 16, ``cfg_phase`` from the toggle) through placement only,
on views of the partition written from run p8's tree database
(``FLOW_VIEW_SOURCE=8_cts``, parasitics estimated from placement). It judges
the new partition outline and a strip of rows under the partitions for the
top's own port buffers. Nothing after placement was run.

.. list-table::
   :header-rows: 1

   * - Figure
     - t9
     - t10
   * - top cells synthesized
     - 50,839 (e3a5e3b)
     - 51,752
   * - top flops
     - 11,180 (first synthesis)
     - 14,237
   * - partition outline
     - 154.44 x 146.88 um
     - 139.59 x 132.84 um
   * - die
     - 646.11 x 325.35 um (210,212 um2)
     - 586.71 x 303.21 um (177,894 um2)
   * - utilization placed
     -
     - 66%
   * - ports straight into a partition pin
     - 2,184
     - 132: the four channel clocks and 128 ``dfi*_wrdata_mask`` outputs,
       which are constant
   * - worst setup placed, ideal clocks
     - +13.3 ps (t2's placement, views of a placed partition)
     - -363.9 ps (TNS -75,680 ps)

The flops grew by the top's copies of every partition output, among them
4 x 264 read-data registers. The die is 7,894 um2 over the goal of 170,000
um2. Its height is set by the partitions (132.84 um), the strip (4.32 um),
and the column gap, the two SRAM rows and the port band above them
(161.6 um), not by the 2:1 rule, so the partition's height and the port band
are where the area has to come from.

The worst placed paths, with ideal clocks at the top:

.. code-block:: text

   u_ch3/scan_in[1] (mc_channel)         835.52 1199.40 -363.88 (VIOLATED)
   u_ch0/dfi_rddata_valid (mc_channel)   646.86  895.75 -248.89 (VIOLATED)
   u_ch0/dfi_rddata[67] (mc_channel)     826.87  910.36  -83.49 (VIOLATED)
   u_ch3/wd_valid (mc_channel)           715.65  788.48  -72.84 (VIOLATED)
   u_port.req_ready_q$_SDFF_PP0_/D       942.14 1005.22  -63.08 (VIOLATED)

The scan input of each partition's channel chain is reached over up to
450 um from the west. The DFI inputs now pass the top's port buffer and
reach the partition late against its view, because the partition's own
constraints still give the whole 450 ps of the DFI input delay to the
outside. The partition's DFI input budget has to leave room for the top's
buffer, and the channel clocks still need a buffer of the top's own. The
core paths come from the new AND of each valid with the top's copy of
ready, and from the port band.

The picture ``trachyte_mc_units.png`` shows the placed cells by unit: port
band red, buffer columns blue, remap block purple, configuration green,
macros grey.
