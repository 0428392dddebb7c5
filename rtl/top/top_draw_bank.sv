module top_draw_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grant_valid,
  input  logic [2:0]  grant_source,
  input  logic [7:0]  grant_addr,
  input  logic        table_select,
  input  logic        table_write,
  input  logic [63:0] table_word,
  output logic        ready,
  output logic        busy,

  input  logic        clear_write,
  input  logic [7:0]  clear_addr,
  input  logic [31:0] clear_seed,

  output logic        profile_ce,
  output logic        profile_we,
  output logic [63:0] profile_wdata,
  input  logic [63:0] profile_rdata,
  output logic        state_ce,
  output logic        state_we,
  output logic [63:0] state_wdata,
  input  logic [63:0] state_rdata,
  output logic [7:0]  ram_addr,

  output logic        decision_valid,
  output logic [1:0]  decision_port,
  output logic        decision_hold,
  output logic        decision_duplicate,
  output logic [7:0]  decision_gap,
  output logic [15:0] decision_seq,

  output logic        table_rdata_valid,
  output logic [63:0] table_rdata,
  output logic        table_done
);

  localparam logic [2:0] SOURCE_REGISTER = 3'd4;

  // pipeline: grant (SRAM pins), read, data, stage one, stage two
  logic        grant_stage_valid;
  logic [2:0]  grant_stage_source;
  logic        grant_stage_table;
  logic        grant_stage_write;

  logic        read_valid;
  logic [2:0]  read_source;
  logic        read_table;
  logic        read_write;
  logic [7:0]  read_addr;

  logic        data_valid;
  logic [2:0]  data_source;
  logic        data_table;
  logic        data_write;
  logic [7:0]  data_addr;
  logic        data_forward_new;
  logic [63:0] data_profile;
  logic [63:0] data_state;
  logic [8:0]  data_gap_span;
  logic        data_gap_fixed;

  logic        first_valid;
  logic [2:0]  first_source;
  logic        first_writes_state;
  logic [7:0]  first_addr;

  logic        second_valid;
  logic        second_table_done;
  logic [7:0]  second_addr;
  logic [63:0] second_state;

  logic        last_valid;
  logic [7:0]  last_addr;
  logic        write_back;
  logic        write_pending;
  logic        write_now;

  logic        grant_decision;
  logic        data_decision;
  logic        read_forward_new;
  logic        read_forward_pending;
  logic        read_forward_last;
  logic [63:0] state_current;
  logic [63:0] draw_state;
  logic        draw_hold;
  logic        draw_duplicate;
  logic [7:0]  draw_gap;
  logic [15:0] draw_seq;

  assign grant_decision = grant_source != SOURCE_REGISTER;
  assign write_back = second_valid;

  // A bank takes no grant right after another, so grants are two cycles
  // apart at least. A write-back that meets a grant gives it the SRAM pins
  // and goes in the next cycle, which is always free of grants.
  assign ready = !grant_stage_valid;
  assign write_now = write_pending || (write_back && !grant_valid);
  assign busy = grant_stage_valid || read_valid || data_valid || first_valid || second_valid || write_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_write) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_back && grant_valid;
    end
  end

  // SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      profile_ce <= 1'b0;
      profile_we <= 1'b0;
      state_ce <= 1'b0;
      state_we <= 1'b0;
    end else if (clear_write) begin
      profile_ce <= 1'b1;
      profile_we <= 1'b1;
      state_ce <= 1'b1;
      state_we <= 1'b1;
    end else if (write_now) begin
      profile_ce <= 1'b0;
      profile_we <= 1'b0;
      state_ce <= 1'b1;
      state_we <= 1'b1;
    end else if (grant_valid) begin
      profile_ce <= grant_decision || !table_select;
      profile_we <= !grant_decision && !table_select && table_write;
      state_ce <= grant_decision || (table_select && !table_write);
      state_we <= 1'b0;
    end else begin
      profile_ce <= 1'b0;
      profile_we <= 1'b0;
      state_ce <= 1'b0;
      state_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_write) begin
      ram_addr <= clear_addr;
    end else if (write_now) begin
      ram_addr <= second_addr;
    end else if (grant_valid) begin
      ram_addr <= grant_addr;
    end
  end

  // state_wdata changes only on writes and doubles as the last written word
  always_ff @(posedge clk) begin
    if (clear_write) begin
      profile_wdata <= '0;
      state_wdata <= {16'd0, clear_seed, 16'd0};
    end else if (write_now) begin
      state_wdata <= second_state;
    end else if (grant_valid && !grant_decision && !table_select && table_write) begin
      profile_wdata <= table_word;
    end
  end

  // last written state, for the forwarding path
  always_ff @(posedge clk) begin
    if (!rst_n || clear_write) begin
      last_valid <= 1'b0;
    end else if (write_now) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      last_addr <= second_addr;
    end
  end

  // grant stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_stage_valid <= 1'b0;
    end else begin
      grant_stage_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      grant_stage_source <= grant_source;
      grant_stage_table <= table_select;
      grant_stage_write <= table_write;
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_stage_valid) begin
      read_source <= grant_stage_source;
      read_table <= grant_stage_table;
      read_write <= grant_stage_write;
      read_addr <= ram_addr;
    end
  end

  // Pick the newest state a cycle early, to keep the compare off the draw
  // path. A state that is still to be written comes from stage two in the
  // data stage; one whose write is under way or done after the SRAM read
  // replaces the read data here.
  assign read_forward_new = (first_valid && first_writes_state && (first_addr == read_addr))
                         || (write_back && (second_addr == read_addr));
  assign read_forward_pending = write_pending && (second_addr == read_addr);
  assign read_forward_last = last_valid && (last_addr == read_addr);

  // data stage
  // the gap span is formed from the SRAM output to shorten stage one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_source <= read_source;
      data_table <= read_table;
      data_write <= read_write;
      data_addr <= read_addr;
      data_forward_new <= read_forward_new;
      data_profile <= profile_rdata;
      if (read_forward_pending) begin
        data_state <= second_state;
      end else if (read_forward_last) begin
        data_state <= state_wdata;
      end else begin
        data_state <= state_rdata;
      end
      data_gap_span <= {1'b0, profile_rdata[55:48]} - {1'b0, profile_rdata[47:40]} + 9'd1;
      data_gap_fixed <= profile_rdata[55:48] < profile_rdata[47:40];
    end
  end

  assign state_current = data_forward_new ? second_state : data_state;

  assign data_decision = data_source != SOURCE_REGISTER;

  // register reads
  assign table_rdata_valid = data_valid && !data_decision && !data_write;
  assign table_rdata = data_table ? state_current : data_profile;

  // draw
  top_draw u_draw (
    .clk        (clk),
    .enable     (data_valid && data_decision),
    .profile    (data_profile[47:0]),
    .state      (state_current),
    .gap_span   (data_gap_span),
    .gap_fixed  (data_gap_fixed),
    .hold       (draw_hold),
    .duplicate  (draw_duplicate),
    .gap        (draw_gap),
    .seq        (draw_seq),
    .next_state (draw_state)
  );

  // stage one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      first_source <= data_source;
      first_writes_state <= data_decision || (data_table && data_write);
      first_addr <= data_addr;
    end
  end

  // stage two: new state and register completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_table_done <= 1'b0;
    end else begin
      second_valid <= first_valid && first_writes_state;
      second_table_done <= first_valid && (first_source == SOURCE_REGISTER);
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid && first_writes_state) begin
      second_addr <= first_addr;
      if (first_source == SOURCE_REGISTER) begin
        second_state <= table_word;
      end else begin
        second_state <= draw_state;
      end
    end
  end

  assign table_done = second_table_done;

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= first_valid && (first_source != SOURCE_REGISTER);
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid && (first_source != SOURCE_REGISTER)) begin
      decision_port <= first_source[1:0];
      decision_hold <= draw_hold;
      decision_duplicate <= draw_duplicate;
      decision_gap <= draw_gap;
      decision_seq <= draw_seq;
    end
  end

endmodule
