module port_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,

  input  logic         head_valid,
  input  logic [5:0]   head_desc,
  output logic         pop,

  input  logic [8:0]   load_head,
  input  logic [8:0]   load_length,
  input  logic         load_complete,
  input  logic [4:0]   load_bytes,
  input  logic [9:0]   load_flow,
  input  logic         load_dup,
  input  logic [15:0]  load_seq,

  input  logic         link_valid,
  input  logic         link_first,
  input  logic [5:0]   link_desc,

  input  logic [5:0]   linked_desc,
  input  logic [8:0]   linked_count,
  input  logic         linked_complete,
  input  logic [4:0]   linked_bytes,

  output logic         read_issue,
  output logic [8:0]   read_page,
  input  logic [8:0]   next_page,
  input  logic [255:0] read_data,

  output logic         free_valid,
  output logic [8:0]   free_page,
  output logic         desc_free_valid,
  output logic [5:0]   desc_free_id,

  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,
  output logic [26:0]  out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,

  output logic         packet_out
);

  // the output register and three slots behind it cover the read latency
  localparam int SLOTS = 4;
  localparam int BEHIND = SLOTS - 1;

  // A packet starts no earlier than this many cycles after its first segment
  // is linked, 5 cycles after an uncontended decision on the inner ports and 3
  // on the outer ones. A decision that bank contention delays by up to that
  // margin then costs no output cycle, which a saturated input would never
  // let egress make up.
  localparam int START_CYCLES = 14;
  localparam int START_STAGES = START_CYCLES - 1;

  logic         active;
  logic [5:0]   desc;
  logic [8:0]   page;
  logic [8:0]   head;
  logic [8:0]   index;
  logic [8:0]   length;
  logic         complete;
  logic [4:0]   bytes;
  logic [9:0]   flow;
  logic         dup;
  logic [15:0]  seq;
  logic         copy;

  logic         readable;
  logic         parked;
  logic         successor;
  logic         park;
  logic         advance;
  logic         last_segment;
  logic         replay;
  logic         finish;
  logic         load;
  logic [2:0]   slots_used;
  logic         take;

  logic [63:0]  young;
  logic         start_valid [START_STAGES];
  logic [5:0]   start_desc [START_STAGES];

  logic         stage1_valid;
  logic         stage1_last;
  logic         stage1_final;
  logic [5:0]   stage1_desc;
  logic [4:0]   stage1_bytes;
  logic [26:0]  stage1_user;
  logic         stage2_valid;
  logic         stage2_last;
  logic         stage2_final;
  logic [5:0]   stage2_desc;
  logic [4:0]   stage2_bytes;
  logic [26:0]  stage2_user;

  logic [255:0] behind_data [BEHIND];
  logic         behind_last [BEHIND];
  logic         behind_final [BEHIND];
  logic [5:0]   behind_desc [BEHIND];
  logic [4:0]   behind_bytes [BEHIND];
  logic [26:0]  behind_user [BEHIND];
  logic [1:0]   behind_write;
  logic [1:0]   behind_read;
  logic [1:0]   behind_count;
  logic         output_valid;
  logic         output_final;
  logic [5:0]   output_desc;
  logic         output_load;
  logic         from_behind;
  logic         to_behind;
  logic         next_last;
  logic [4:0]   next_bytes;

  // A page that egress catches up with is parked after its read until its
  // successor is linked, and is freed only then, so a page is never reused
  // before the chain past it is known. A duplicate starts once it is complete.
  assign readable = complete || (!dup && (index < length));
  assign read_issue = active && !parked && readable && (slots_used != 3'(SLOTS));
  assign read_page = page;
  assign successor = index + 9'd1 < length;
  assign last_segment = complete && (index + 9'd1 == length);
  assign park = read_issue && !last_segment && !successor;
  assign advance = (read_issue && !last_segment && successor) || (parked && successor);
  assign replay = read_issue && last_segment && dup && !copy;
  assign finish = read_issue && last_segment && !replay;
  assign load = head_valid && !young[head_desc] && (!active || finish);
  assign pop = load;

  // packets linked too recently to start
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < START_STAGES; stage++) begin
        start_valid[stage] <= 1'b0;
      end
    end else begin
      start_valid[0] <= link_valid && link_first;
      for (int stage = 1; stage < START_STAGES; stage++) begin
        start_valid[stage] <= start_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    start_desc[0] <= link_desc;
    for (int stage = 1; stage < START_STAGES; stage++) begin
      start_desc[stage] <= start_desc[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 64; entry++) begin
      if (rst) begin
        young[entry] <= 1'b0;
      end else if (link_valid && link_first && link_desc == 6'(entry)) begin
        young[entry] <= 1'b1;
      end else if (start_valid[START_STAGES - 1] && start_desc[START_STAGES - 1] == 6'(entry)) begin
        young[entry] <= 1'b0;
      end
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      desc <= head_desc;
      page <= load_head;
      head <= load_head;
      index <= 9'd0;
      flow <= load_flow;
      dup <= load_dup;
      seq <= load_seq;
      copy <= 1'b0;
    end else if (replay) begin
      page <= head;
      index <= 9'd0;
      copy <= 1'b1;
    end else if (advance) begin
      page <= next_page;
      index <= index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parked <= 1'b0;
    end else if (park) begin
      parked <= 1'b1;
    end else if (advance) begin
      parked <= 1'b0;
    end
  end

  // the packet being written is followed as its pages are linked
  always_ff @(posedge clk) begin
    if (load) begin
      length <= load_length;
      complete <= load_complete;
      bytes <= load_bytes;
    end else if (desc == linked_desc) begin
      length <= linked_count;
      complete <= linked_complete;
      bytes <= linked_bytes;
    end
  end

  // pages of a duplicate are freed by the second copy
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= (advance || (read_issue && last_segment)) && (!dup || copy);
    end
  end

  always_ff @(posedge clk) begin
    free_page <= page;
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= last_segment;
    stage1_final <= finish;
    stage1_bytes <= last_segment ? bytes : 5'd31;
    stage1_user <= {copy, seq, flow};
    stage1_desc <= desc;
    stage2_last <= stage1_last;
    stage2_final <= stage1_final;
    stage2_bytes <= stage1_bytes;
    stage2_user <= stage1_user;
    stage2_desc <= stage1_desc;
  end

  // output slots
  assign take = out_tvalid && out_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used <= 3'd0;
    end else begin
      slots_used <= slots_used + {2'd0, read_issue} - {2'd0, take};
    end
  end

  assign output_load = !output_valid || take;
  assign from_behind = output_load && (behind_count != 2'd0);
  assign to_behind = stage2_valid && !(output_load && (behind_count == 2'd0));

  always_ff @(posedge clk) begin
    if (to_behind) begin
      behind_data[behind_write] <= read_data;
      behind_last[behind_write] <= stage2_last;
      behind_final[behind_write] <= stage2_final;
      behind_desc[behind_write] <= stage2_desc;
      behind_bytes[behind_write] <= stage2_bytes;
      behind_user[behind_write] <= stage2_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      behind_write <= 2'd0;
      behind_read <= 2'd0;
      behind_count <= 2'd0;
    end else begin
      if (to_behind) begin
        behind_write <= (behind_write == 2'(BEHIND - 1)) ? 2'd0 : behind_write + 2'd1;
      end
      if (from_behind) begin
        behind_read <= (behind_read == 2'(BEHIND - 1)) ? 2'd0 : behind_read + 2'd1;
      end
      behind_count <= behind_count + {1'b0, to_behind} - {1'b0, from_behind};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= from_behind || stage2_valid;
    end
  end

  assign next_last = from_behind ? behind_last[behind_read] : stage2_last;
  assign next_bytes = from_behind ? behind_bytes[behind_read] : stage2_bytes;

  always_ff @(posedge clk) begin
    if (output_load) begin
      out_tdata <= from_behind ? behind_data[behind_read] : read_data;
      out_tuser <= from_behind ? behind_user[behind_read] : stage2_user;
      out_tlast <= next_last;
      output_final <= from_behind ? behind_final[behind_read] : stage2_final;
      output_desc <= from_behind ? behind_desc[behind_read] : stage2_desc;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        out_tkeep[bit_index] <= 5'(bit_index) <= next_bytes;
      end
    end
  end

  assign out_tvalid = output_valid && enable;
  assign packet_out = take && out_tlast;

  // the descriptor returns once the last copy has been sent
  always_ff @(posedge clk) begin
    if (rst) begin
      desc_free_valid <= 1'b0;
    end else begin
      desc_free_valid <= take && output_final;
    end
  end

  always_ff @(posedge clk) begin
    desc_free_id <= output_desc;
  end

endmodule
