// Simulation model of the 256 x 128 SRAM macro, with the history bank's access check
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Memory
  logic [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // History bank schedule
  // Only the history banks are checked, found by their instance name because the model sees no
  // more than its pins. The bench fails a run that finds fewer banks than the design has.
  string path = "";
  logic history_bank = 0;
  logic in_step = 0;
  int reset_edges = 0;
  longint edge_index = 0;

  initial begin
    path = $sformatf("%m");
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_bank")
        history_bank = 1;
    if (history_bank)
      kamet_ddc_tb_sram::banks++;
  end

  function automatic void report(string message);
    kamet_ddc_tb_sram::messages.push_back({"history SRAM ", path, ": ", message});
  endfunction

  // Edge e after S edge 0: a write when e mod 4 is 1, reads at 2 and 3, chip enable low at 0.
  function automatic void check_slot(longint index);
    logic enable = index % 4 != 0;
    logic write = index % 4 == 1;
    kamet_ddc_tb_sram::checked_edges++;
    if (ce_in != enable || (enable && we_in != write))
      report($sformatf("chip enable %b write %b at SRAM edge %0d after S edge 0, expected %s", ce_in, we_in,
                       index, !enable ? "chip enable low" : write ? "a write" : "a read"));
  endfunction

  // The first S edge of a core reset still completes the access scheduled before it. Nothing is
  // checked before the first reset has taken effect.
  function automatic void check_edge();
    if (kamet_ddc_tb_sram::core_reset) begin
      if (reset_edges == 0 && in_step) begin
        check_slot(edge_index + 1);
      end else if (reset_edges > 0) begin
        kamet_ddc_tb_sram::checked_edges++;
        if (ce_in)
          report($sformatf("chip enable high at S edge %0d of the core reset", reset_edges + 1));
      end
      reset_edges++;
      in_step = 0;
    end else if (reset_edges > 0) begin
      reset_edges = 0;
      edge_index = 0;
      in_step = 1;
      check_slot(0);
    end else if (in_step) begin
      edge_index++;
      check_slot(edge_index);
    end
  endfunction

  always @(posedge clk)
    if (history_bank)
      check_edge();

endmodule
