.. ===========================================================================
.. r06_signoff.rst
.. Whole sign-off runs of the final layout of RTL 0a86595
.. ===========================================================================

=========================================
R06: whole sign-off, RTL 0a86595
=========================================

The final layout of R05 was given to the whole sign-off run
(``signoff run signoff/csi_engine.toml -D build=build/backend --out
build/signoff/full``), which took 17 min. It failed four checks:

::

    FAIL  structure    constant_output: s_axi_bresp[0], s_axi_rresp[0]
                       unread_input: s_axi_wdata[14], s_axi_wdata[15], ... and 16 more
    FAIL  slack        removal/shift/SS: -0.057494 ns, core_rst_n to u_core_sync.u_first/SETN
                       hold/shift/FF: -0.000604 ns, core_rst_n to u_core_sync.reset_early$_DFF_P_/D
    FAIL  rtl          registers: 36 of 14797 registers' next states differ from the RTL:
                       u_quant.slot_on[0][0], ... (all 109 outputs proved equal)
    ERROR record       runs/signoff.csv has no row for csi_engine

Mode shift timed both reset pins against the clock with a minimum input
delay of 0, so the removal checks at the synchronizers' asynchronous flops
missed by up to 57 ps, and the bypass that test_mode opens from the pin to
``reset_early`` missed hold by 0.6 ps. The flow repairs hold under the
functional constraints, where the reset pins have no hold check, so it
never saw these paths. The tester holds the resets released while it
shifts, and mode shift now says so by case analysis.

The constant outputs are bit 0 of the two AXI responses, which is 0 for
OKAY and for SLVERR alike. The unread inputs are write-data bits that no
register field uses. Both are listed under ``[[allow]]`` with that reason.
The differing registers are quantizer registers that synthesis merged (60
RTL registers have no partner). The flow's equivalence proof covers the
routed netlist as a whole, so ``u_quant.*`` is listed under
``[[retimed]]``. A run of the failed checks alone (``--out
build/signoff/backend_fix1``) then passed all but crossings, whose entry
for the resets in mode shift matched nothing once the resets were held,
and the entry was removed.

``make signoff BUILD=build/backend SIGNOFF_ARGS=--record`` rebuilt the
layout from the committed sources, ran the project's own checks (floorplan,
Vt mix, scan shift, equivalence on the final netlist) and the whole sign-off
run, in 24 min 19 s:

::

    SIGNOFF PASS csi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.005236 ns, u_collect.wideband[4][6]$_DFFE_PP_/QN to u_quant.amplitude[0][4][2]$_DFFE_PP_/D
    slack hold/func/FF 0.007843 ns, u_cov[4].request_addr[2]$_DFFE_PP_/QN to u_lane[15].chain_out_value[3]$_DFF_P_/SI
    ir drop/VDD 1.3894 % (at most 2.5), 9.73 mV
    ir drop/VSS 1.9484 % (at most 2.5), 13.6 mV
    clocks slew/func/TT 34.227 ps (at most 60)
    signoff: 0 failed

The figures of the signed-off run are given in the following table.

================================== ===================================
Figure                             Value
================================== ===================================
Setup slack, func, SS / TT / FF    +5.2 / +177.8 / +230.2 ps
Hold slack, func, SS / TT / FF     +20.5 / +14.9 / +7.8 ps
Setup slack, shift, SS             +3,503 ps
Hold slack, shift, FF              +7.8 ps
Clock skew, port skew              27.3 ps, 16.3 ps
Clock-pin slew at TT               34.2 ps
Router violations, DRC, LVS        0, 0 (60,995 stock markers), pass
Static IR drop, VDD / VSS          1.39% / 1.95% (limit 2.5%)
Power on the workload (TT)         96.5 mW, of which 53.1 mW in banks
Bank clock power                   2.4 mW for the 13 banks
Cells, cell area, utilization      90,826, 13,410 um2, 66.9%
Vt mix (own check)                 20.0% SLVT, 25.8% LVT, 54.2% RVT
================================== ===================================

The bank power is the specification's 49 mW at full rate plus 4.1 mW from
the macros' Liberty, of which 2.4 mW is the energy of their gated clock
edges. The specification puts free-running bank clocks at about 52 mW, so
the wrappers' gates save nearly all of that. The macros have typical
views only, so timing through them, their power and the drop are
estimates. DRC ran on 87 of the die's 435 windows, as the kit's deck does
at this size. Gate-level hold and scan capture with a reset pulse were not
timed, as no capture mode is defined.
