// read bit stuck at 1 in one SRAM, placed by the testbench
package fakeram_fault_pkg;

  bit        fault_on = 1'b0;
  string     fault_site [$];
  bit [7:0]  fault_address = 8'h00;
  int        fault_bit = 0;
  int        fault_reads = 0;
  string     fault_path = "";
  bit        fault_spread = 1'b0;

  // every word of the site must occur in the instance path, whatever the netlist's separators
  function automatic bit site_matches(string path);
    foreach (fault_site[i]) begin
      bit found = 1'b0;
      int n = fault_site[i].len();
      for (int k = 0; k + n <= path.len() && !found; k++)
        if (path.substr(k, k + n - 1) == fault_site[i])
          found = 1'b1;
      if (!found)
        return 1'b0;
    end
    return fault_site.size() > 0;
  endfunction

  // First write of each instance after the testbench arms the watch, as the
  // value of watch_cycle. The testbench counts watch_cycle on the falling edge
  // of clk, so that an SRAM reads it clear of its own update.
  bit        watch_on = 1'b0;
  longint    watch_cycle = 0;
  longint    first_write [string];

  function automatic void watch_arm();
    first_write.delete();
    watch_on = 1'b1;
  endfunction

endpackage

// simulation model of the 256x64 SRAM macro; writes replace the word
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  import fakeram_fault_pkg::*;

  logic [63:0] mem [0:255];

  function automatic logic [63:0] faulty(logic [63:0] word, logic [7:0] address);
    string path;
    if (!fault_on || address != fault_address)
      return word;
    path = $sformatf("%m");
    if (!site_matches(path))
      return word;
    fault_reads++;
    if (fault_path == "")
      fault_path = path;
    else if (fault_path != path)
      fault_spread = 1'b1;
    word[fault_bit] = 1'b1;
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= faulty(mem[addr_in], addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

  // first write seen by the watch
  string path;
  initial path = $sformatf("%m");

  always @(posedge clk)
    if (watch_on && ce_in && we_in && !first_write.exists(path))
      first_write[path] = watch_cycle;

endmodule
