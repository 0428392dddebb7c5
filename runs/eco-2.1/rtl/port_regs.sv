module port_regs #(
  parameter int HELD_ENTRIES = 32,
  parameter int DESCRIPTORS = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [8:0]  cap_limit,
  output logic [7:0]  age_limit,
  input  logic [9:0]  held_pages,
  input  logic [5:0]  held_count,

  input  logic        packet_in,
  input  logic        packet_out,
  input  logic        hold_granted,
  input  logic        dup_applied,
  input  logic        hold_refused,
  input  logic        cap_release,
  input  logic        age_release,
  input  logic        packet_cut
);

  localparam int COUNTERS = 8;
  localparam logic [8:0] CAP_LIMIT = 9'd224;

  localparam logic [7:0] ADDR_HOLD_CAP = 8'h00;
  localparam logic [7:0] ADDR_AGE_LIMIT = 8'h01;
  localparam logic [7:0] ADDR_HELD_PAGES = 8'h02;
  localparam logic [7:0] ADDR_HELD_COUNT = 8'h03;
  localparam logic [7:0] ADDR_PARAMETERS = 8'h04;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;

  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] event_pulse;
  logic                write;
  logic [31:0]         read_value;
  logic [8:0]          hold_cap;
  logic                cap_clamp;

  assign write = cfg_valid && cfg_write;

  // events are counted a cycle late to keep the increments off the paths that raise them
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {packet_cut, age_release, cap_release, hold_refused, dup_applied, hold_granted, packet_out, packet_in};
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_cap <= CAP_LIMIT;
      age_limit <= 8'd0;
    end else if (write) begin
      if (cfg_addr == ADDR_HOLD_CAP) begin
        hold_cap <= (cfg_wdata[31:0] > 32'(CAP_LIMIT)) ? CAP_LIMIT : cfg_wdata[8:0];
      end
      if (cfg_addr == ADDR_AGE_LIMIT) begin
        age_limit <= cfg_wdata[7:0];
      end
    end
  end

  // Long ages keep pages held longer, so while the age limit is 128 or more
  // the cap loses bit 5 (32 pages), from the cycle after the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      cap_clamp <= 1'b0;
    end else begin
      cap_clamp <= age_limit[7];
    end
  end

  assign cap_limit = {hold_cap[8:6], hold_cap[5] & !cap_clamp, hold_cap[4:0]};

  // event counters, cleared by a write
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst) begin
        counter[index] <= 32'd0;
      end else if (write && cfg_addr == ADDR_COUNTERS + 8'(index)) begin
        counter[index] <= {31'd0, event_pulse[index]};
      end else if (event_pulse[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // read
  always_comb begin
    read_value = 32'd0;
    case (cfg_addr)
      ADDR_HOLD_CAP: read_value = {23'd0, cap_limit};
      ADDR_AGE_LIMIT: read_value = {24'd0, age_limit};
      ADDR_HELD_PAGES: read_value = {22'd0, held_pages};
      ADDR_HELD_COUNT: read_value = {26'd0, held_count};
      ADDR_PARAMETERS: read_value = {16'd0, 8'(DESCRIPTORS), 8'(HELD_ENTRIES)};
      default: begin
        if (cfg_addr[7:3] == ADDR_COUNTERS[7:3]) begin
          read_value = counter[cfg_addr[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= cfg_valid;
      cfg_rdata <= (cfg_valid && !cfg_write) ? read_value : 32'd0;
    end
  end

endmodule
