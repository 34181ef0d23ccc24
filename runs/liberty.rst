Flow and sign-off timing on the same wires
==========================================

On c344848's final database the flow's last report read the worst setup
path at -0.136 ns, and sign-off read the same path (``g_head[8]`` entry data
to ``u_merge.forced_choice[15]``) at +0.042 ns. Hold at the fast corner read
+0.050 ns in the flow and +0.074 ns at sign-off.

We timed that database in OpenSTA sessions of our own, with the func mode's
SDC, propagated clocks, one corner a session, and either the flow's SPEF of
the corner or the one that sign-off extracted. Only the standard-cell
Liberty changed between runs:

.. list-table::
   :header-rows: 1

   * - standard-cell Liberty
     - setup WNS, slow, flow's SPEF (ns)
     - setup WNS, slow, sign-off's SPEF (ns)
     - hold WNS, fast, sign-off's SPEF, func and shift (ns)
   * - the kit's (``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4)
     - -0.136
     - -0.136
     - +0.050
   * - the flow platform's copy (revision 0.1.3)
     - +0.042
     - not run
     - +0.074

With the kit's views both SPEFs give the same slack, so the whole
difference is the Liberty revision. The flow
reads the kit's standard-cell views, and sign-off reads the copies in the
OpenROAD flow's IHP platform, an older revision whose cells are about 1.5%
faster on this path (data arrival 10.022 ns against 9.869 ns). The pads and
SRAMs come from the kit in both.

The flow keeps the kit's views, so it closes against the slower revision,
with about 0.18 ns of setup and 0.024 ns of hold in hand at sign-off.
