// ----------------------------------------------------------------------
// floorplan_bad_netlist.v
// Deliberate fault: the banks alone as synthesized netlist
// ----------------------------------------------------------------------

// Deliberate test fault: without its cells the synthesized area fills
// about 28% of the core, so the starting utilization check must fail.
module zcr;

  fakeram_256x128 \u_lane_0.u_luma_bank_0.u_macro  (
  );
  fakeram_256x128 \u_lane_0.u_luma_bank_1.u_macro  (
  );
  fakeram_256x128 \u_lane_0.u_luma_bank_2.u_macro  (
  );
  fakeram_256x128 \u_lane_0.u_luma_bank_3.u_macro  (
  );
  fakeram_256x128 \u_lane_1.u_luma_bank_0.u_macro  (
  );
  fakeram_256x128 \u_lane_1.u_luma_bank_1.u_macro  (
  );
  fakeram_256x128 \u_lane_1.u_luma_bank_2.u_macro  (
  );
  fakeram_256x128 \u_lane_1.u_luma_bank_3.u_macro  (
  );
  fakeram_256x128 \u_lane_0.u_chroma_bank.u_macro  (
  );
  fakeram_256x128 \u_lane_1.u_chroma_bank.u_macro  (
  );
endmodule
