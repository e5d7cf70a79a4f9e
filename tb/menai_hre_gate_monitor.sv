// ============================================================================
// menai_hre_gate_monitor.sv   Regional clock-gate monitor for the gate bench
// ============================================================================

// Bound into every kit ICG cell, so that it finds the regional gates in the RTL
// and in every netlist alike. Each monitor takes its region from its own
// instance path and counts the edges of its gated clock into the bench.
module menai_hre_gate_monitor (
  input wire GCLK
);

  int region = -1;

  function automatic bit path_has(input string path, input string key);
    for (int at = 0; at + key.len() <= path.len(); at++) begin
      if (path.substr(at, at + key.len() - 1) == key)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;

    path = $sformatf("%m");
    for (int index = 0; index < menai_hre_tb.REGIONS; index++) begin
      if (path_has(path, {"u_gate_", menai_hre_tb.region_name(index)}))
        region = index;
    end
    if (region < 0) begin
      $display("BENCH FAIL: clock gate %s belongs to no region", path);
    end
    else begin
      menai_hre_tb.gate_bound[region] = 1'b1;
    end
  end

  always @(posedge GCLK) begin
    if (region >= 0)
      menai_hre_tb.gate_edges[region] = menai_hre_tb.gate_edges[region] + 1;
  end

endmodule

bind ICGx4_ASAP7_75t_L menai_hre_gate_monitor u_gate_monitor (
  .GCLK (GCLK)
);
