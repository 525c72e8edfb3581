Flow timing against sign-off on r07's database
==============================================

Run r07's routed database (flow commit ``b3d76ee``) timed by the flow gave
+1.695 ns setup at ss at 12.7 ns, and by sign-off +0.427 ns at 13.2 ns. A
timing ECO for rev B is judged on the flow's figures, so the two must agree.
This record compares them on the same database, at 13.2 ns, at ss with
maximum RC, endpoint by endpoint, and gives the cause and the fix.

Both sessions read the same cell Liberty (ss 1.60 V 100 C), the same
typical-only SRAM views (the flow's run-time copies differ from the kit's only
in the address pins' transition limit), the same ``flow/func.sdc`` with its
5% derates and 10% on the SRAMs, and the same extraction rules
(``rules.openrcx.sky130A.max.calibre``). Three things differed:

1. The flow's ``flow/routed_timing.tcl`` ran ``extract_parasitics`` and never
   read the result back. The extractor fills the database; the timer sees the
   wires only after ``write_spef`` and ``read_spef``. Every net carried its
   pin loads alone. In the worst path, the load of ``u_egress/_2091_/Y`` read
   0.002 pF in the flow and 21.4 fF in sign-off, and the path's data arrival
   13.472 ns against 16.898 ns.
2. The technology LEF gives the cut layers no resistance. Sign-off sets the
   kit's resistance per cut (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4
   0.38 ohm) before it extracts; the flow now does the same.
3. The flow read its constraints before extraction, so the register nearest
   the mean clock arrival, which the port delays count from, was chosen
   without wires: the input delay of ``rad_ready`` started at 5.252 ns
   against sign-off's 5.063 ns (a 0.19 ns difference, seen once the SPEF was
   read back, +0.237 against +0.427 ns).

The fix (commit ``3544b05``) sets the cut resistances, extracts, writes and
reads the SPEF, and only then reads the constraints. ``scripts/clock_report.tcl``
had the first two faults too, so the clock figures of r07 were without
wires; it is fixed the same way.

The tool's lines, worst path, flow before the fix (13.2 ns)::

    u_tdm_store/tdm_ready$_SDFF_PP0_/D (sky130_fd_sc_hd__sdfxtp_4)   15.417   13.472    1.945 (MET)
         1    0.002    0.045    0.101   10.536 v u_egress/_2091_/Y (sky130_fd_sc_hd__nor2_4)

after the fix::

    u_tdm_store/tdm_ready$_SDFF_PP0_/D (sky130_fd_sc_hd__sdfxtp_4)   17.325   16.898    0.427 (MET)
         1    0.021    0.261    0.322   12.621 ^ u_egress/_2091_/Y (sky130_fd_sc_hd__nor2_4)

and sign-off's (``timing/func/ss_100C_1v60/setup.rpt``)::

         1   21.3613    0.2611    0.3220   12.4312 ^ u_egress/_2091_/Y (sky130_fd_sc_hd__nor2_4)
                                       16.8979   data arrival time
                                        0.4266   slack (MET)

Sign-off's 20 worst setup endpoints at ss in the functional mode (from its
``sta.tsv``), with the flow's slack before and after the fix. A dash means the
endpoint was not among the 30 worst of its group in the flow's report.

.. list-table::
   :header-rows: 1

   * - endpoint
     - startpoint
     - sign-off (ns)
     - flow before (ns)
     - flow after (ns)
     - after minus sign-off
   * - ``u_tdm_store/tdm_ready$_SDFF_PP0_/D``
     - ``rad_ready``
     - 0.427
     - 1.945
     - 0.427
     - +0.000
   * - ``u_core_reset/_09_/A``
     - ``rst_n``
     - 0.606
     - --
     - 0.606
     - -0.000
   * - ``u_core_reset/stage_n[0]$_DFF_P_/D``
     - ``rst_n``
     - 0.696
     - --
     - 0.696
     - -0.000
   * - ``u_fragmenter/wr_data[28]$_DFF_P_/D``
     - ``u_fragmenter/u_crc/crc_state[17]$_DFFE_PP_/Q``
     - 1.390
     - --
     - 1.390
     - +0.000
   * - ``u_regfile/rd_data[6]$_SDFF_PP0_/D``
     - ``u_axil_slave/rd_addr[6]$_SDFFE_PP0P_/Q``
     - 1.656
     - --
     - 1.656
     - -0.000
   * - ``u_fragmenter/ready$_SDFF_PP0_/D``
     - ``s_axis_tvalid``
     - 1.719
     - 3.728
     - 1.719
     - +0.000
   * - ``u_regfile/rd_data[3]$_SDFF_PP0_/D``
     - ``u_axil_slave/rd_addr[6]$_SDFFE_PP0P_/Q``
     - 1.781
     - --
     - 1.781
     - +0.000
   * - ``u_acm_ctrl/acm_ack_frame[3]$_SDFFE_PP0P_/D``
     - ``rad_ready``
     - 1.803
     - 3.149
     - 1.803
     - +0.000
   * - ``u_acm_ctrl/acm_ack_frame[11]$_SDFFE_PP0P_/D``
     - ``rad_ready``
     - 1.835
     - 3.101
     - 1.835
     - -0.000
   * - ``u_acm_ctrl/acm_ack_frame[13]$_SDFFE_PP0P_/D``
     - ``rad_ready``
     - 1.842
     - 2.985
     - 1.842
     - -0.000
   * - ``u_fragmenter/wr_data[23]$_DFF_P_/D``
     - ``u_fragmenter/u_crc/crc_state[25]$_DFFE_PP_/Q``
     - 1.885
     - --
     - 1.885
     - -0.000
   * - ``u_fragmenter/wr_data[27]$_DFF_P_/D``
     - ``u_fragmenter/u_crc/crc_state[17]$_DFFE_PP_/Q``
     - 1.920
     - --
     - 1.920
     - +0.000
   * - ``u_acm_ctrl/acm_ack_frame[1]$_SDFFE_PP0P_/D``
     - ``rad_ready``
     - 1.935
     - 3.096
     - 1.935
     - +0.000
   * - ``u_acm_ctrl/acm_ack_frame[14]$_SDFFE_PP0P_/D``
     - ``rad_ready``
     - 1.937
     - 2.985
     - 1.937
     - -0.000
   * - ``u_acm_ctrl/acm_ack_frame[2]$_SDFFE_PP0P_/D``
     - ``rad_ready``
     - 1.947
     - 2.973
     - 1.947
     - -0.000
   * - ``u_acm_ctrl/acm_ack_frame[8]$_SDFFE_PP0P_/D``
     - ``rad_ready``
     - 1.966
     - 3.024
     - 1.966
     - +0.000
   * - ``u_acm_ctrl/acm_ack_frame[4]$_SDFFE_PP0P_/D``
     - ``rad_ready``
     - 1.986
     - 3.190
     - 1.986
     - +0.000
   * - ``u_regfile/rd_data[13]$_SDFF_PP0_/D``
     - ``u_axil_slave/rd_addr[6]$_SDFFE_PP0P_/Q``
     - 2.009
     - --
     - 2.009
     - +0.000
   * - ``u_acm_ctrl/acm_ack_frame[5]$_SDFFE_PP0P_/D``
     - ``rad_ready``
     - 2.023
     - 3.150
     - 2.023
     - +0.000
   * - ``u_acm_ctrl/acm_ack_frame[12]$_SDFFE_PP0P_/D``
     - ``rad_ready``
     - 2.054
     - 2.987
     - 2.054
     - +0.000

The flow's routed WNS now lies within 1 ps of sign-off's at the same period
and corner (+0.427 ns against +0.4266 ns), inside the 50 ps that the ECO
rounds need.

At 12.7 ns with the locked 0.396 ns uncertainty, the fixed flow gives, on the
same database, +0.177 ns setup at ss (``rad_ready`` to ``tdm_ready``), next
+0.589 ns (``s_axis_tready``) and +0.890 ns (``u_fragmenter/wr_data[28]``),
and +0.088 ns hold at ff. The first lies within 0.3 ns of failing; run r08
moves its register off the north pin (see the design review's fourth round).
