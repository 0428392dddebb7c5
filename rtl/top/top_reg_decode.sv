module top_reg_decode (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access_start,
  input  logic             access_write,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,

  input  logic             clearing,
  input  logic [3:0]       port_ready,
  output logic             clear_start,
  output logic [31:0]      seed,

  output logic             table_valid,
  output logic             table_select,
  output logic             table_write,
  output logic [9:0]       table_flow,
  output logic [63:0]      table_word,
  input  logic             table_grant,
  input  logic [3:0]       table_rdata_valid,
  input  logic [3:0][63:0] table_rdata,
  input  logic [3:0]       table_done,

  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4B524445;

  typedef enum logic [1:0] {
    DECODE_IDLE,
    DECODE_CONFIG,
    DECODE_TABLE_WAIT,
    DECODE_TABLE
  } decode_state_t;

  decode_state_t decode_state;

  logic        target_global;
  logic        target_revision;
  logic [15:0] revision;
  logic        target_port;
  logic        target_table;
  logic        high_half;
  logic [1:0]  port;
  logic        table_through_arbiter;
  logic [31:0] global_rdata;
  logic [1:0][31:0] write_stage;
  logic [1:0][31:0] read_stage;
  logic [63:0] returned_word;
  logic        returned_valid;

  // address map
  assign target_global = access_addr[15:2] == '0;
  assign target_revision = access_addr == 16'h0004;
  assign target_port = access_addr[15:12] == 4'h1;
  assign target_table = access_addr[15] && (access_addr[13:11] == 3'b000);
  assign table_select = access_addr[14];
  assign high_half = access_addr[0];
  assign table_flow = access_addr[10:1];
  assign table_write = access_write;
  assign port = access_addr[11:10];

  // a low-half read and a high-half write reach the SRAM, the others only the stages
  assign table_through_arbiter = access_write == high_half;
  assign table_word = {access_wdata, write_stage[table_select]};

  always_comb begin
    case (access_addr[1:0])
      2'd0: global_rdata = BLOCK_ID;
      2'd1: global_rdata = {31'd0, clearing};
      2'd2: global_rdata = seed;
      default: global_rdata = {24'd0, port_ready, 3'd0, clearing};
    endcase
  end

  top_revision u_revision (
    .revision (revision)
  );

  always_comb begin
    returned_word = '0;
    for (int b = 0; b < 4; b++) begin
      returned_word = returned_word | ({64{table_rdata_valid[b]}} & table_rdata[b]);
    end
  end

  assign returned_valid = table_rdata_valid != '0;

  // access sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_state <= DECODE_IDLE;
      access_done <= 1'b0;
      clear_start <= 1'b0;
      table_valid <= 1'b0;
      cfg_valid <= '0;
      seed <= 32'd1;
    end else begin
      access_done <= 1'b0;
      clear_start <= 1'b0;
      cfg_valid <= '0;
      case (decode_state)
        DECODE_IDLE: begin
          if (access_start) begin
            if (target_port) begin
              cfg_valid[port] <= 1'b1;
              decode_state <= DECODE_CONFIG;
            end else if (target_table) begin
              decode_state <= DECODE_TABLE_WAIT;
            end else begin
              access_done <= 1'b1;
            end
            if (target_global && access_write && access_addr[1:0] == 2'd1) begin
              clear_start <= access_wdata[0];
            end
            if (target_global && access_write && access_addr[1:0] == 2'd2) begin
              seed <= access_wdata;
            end
          end
        end
        DECODE_CONFIG: begin
          if (cfg_ack[port]) begin
            access_done <= 1'b1;
            decode_state <= DECODE_IDLE;
          end
        end
        DECODE_TABLE_WAIT: begin
          if (!clearing && table_through_arbiter) begin
            table_valid <= 1'b1;
            decode_state <= DECODE_TABLE;
          end else if (!clearing) begin
            access_done <= 1'b1;
            decode_state <= DECODE_IDLE;
          end
        end
        default: begin
          if (table_grant) begin
            table_valid <= 1'b0;
          end
          if (table_done != '0) begin
            access_done <= 1'b1;
            decode_state <= DECODE_IDLE;
          end
        end
      endcase
    end
  end

  // read data and table stages
  always_ff @(posedge clk) begin
    if (decode_state == DECODE_IDLE && access_start) begin
      if (target_global) begin
        access_rdata <= global_rdata;
      end else if (target_revision) begin
        access_rdata <= {16'd0, revision};
      end else if (!target_port) begin
        access_rdata <= '0;
      end
    end
    if (decode_state == DECODE_TABLE_WAIT && !clearing && !table_through_arbiter) begin
      if (access_write) begin
        write_stage[table_select] <= access_wdata;
      end else begin
        access_rdata <= read_stage[table_select];
      end
    end
    if (decode_state == DECODE_CONFIG && cfg_ack[port]) begin
      access_rdata <= cfg_rdata[port];
    end
    if (decode_state == DECODE_TABLE && returned_valid) begin
      access_rdata <= returned_word[31:0];
      read_stage[table_select] <= returned_word[63:32];
    end
  end

  // configuration bus fields, shared by the four ports
  always_ff @(posedge clk) begin
    if (decode_state == DECODE_IDLE && access_start && target_port) begin
      cfg_write <= access_write;
      cfg_addr <= access_addr[7:0];
      cfg_wdata <= access_wdata;
    end
  end

endmodule
