module top_bank_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      head_valid,
  input  logic [3:0][9:0] head_flow,
  input  logic            table_valid,
  input  logic [9:0]      table_flow,
  input  logic [3:0]      bank_ready,
  input  logic            clearing,
  output logic [3:0]      pop,
  output logic            table_grant,
  output logic [3:0]      grant_valid,
  output logic [3:0][2:0] grant_source,
  output logic [3:0][7:0] grant_addr
);

  // requesters 0 to 3 are the ports, 4 is the register port
  logic [4:0][9:0] flow;
  logic [4:0]      valid;
  logic [3:0][4:0] request;
  logic [3:0][4:0] masked;
  logic [3:0][4:0] winner;
  logic [3:0][4:0] above;
  logic [3:0][4:1] priority_mask;
  logic [4:0][3:0] urgency;
  logic [4:0][4:0] more_urgent;
  logic [3:0][4:0] eligible;

  // The outer ports' decisions take two cycles more to go round, so their
  // egress start has two cycles less to absorb a lost grant. A request's
  // urgency is the cycles it has waited plus that difference, and a bank
  // grants among its most urgent requests first. Urgency saturates at 15,
  // above the longest wait outside a table clear (11 cycles), so waiting
  // requests keep the order of their deadlines and none waits without bound.
  localparam logic [4:0] OUTER = 5'b01001;
  localparam logic [3:0] URGENCY_OUTER = 4'd2;
  localparam logic [3:0] URGENCY_LIMIT = 4'd15;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      flow[i] = head_flow[i];
      valid[i] = head_valid[i];
    end
    flow[4] = table_flow;
    valid[4] = table_valid;
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        more_urgent[i][j] = urgency[j] > urgency[i];
      end
    end
  end

  // most urgent first, then round robin per bank, starting after the last winner
  always_comb begin
    pop = '0;
    table_grant = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 5; i++) begin
        request[b][i] = valid[i] && (flow[i][1:0] == 2'(b));
      end
      for (int i = 0; i < 5; i++) begin
        eligible[b][i] = request[b][i] && ((request[b] & more_urgent[i]) == '0);
      end
      masked[b] = eligible[b] & {priority_mask[b], 1'b0};
      if (masked[b] != '0) begin
        winner[b] = masked[b] & (~masked[b] + 5'd1);
      end else begin
        winner[b] = eligible[b] & (~eligible[b] + 5'd1);
      end
      if (!bank_ready[b] || clearing) begin
        winner[b] = '0;
      end
      above[b] = ~((winner[b] << 1) - 5'd1);
      grant_valid[b] = winner[b] != '0;
      grant_source[b] = '0;
      grant_addr[b] = '0;
      for (int i = 0; i < 5; i++) begin
        if (winner[b][i]) begin
          grant_source[b] = 3'(i);
          grant_addr[b] = flow[i][9:2];
        end
      end
      pop = pop | winner[b][3:0];
      table_grant = table_grant | winner[b][4];
    end
  end

  // urgency of each head request
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (!rst_n || !valid[i] || (i < 4 ? pop[i] : table_grant)) begin
        urgency[i] <= OUTER[i] ? URGENCY_OUTER : 4'd0;
      end else if (urgency[i] != URGENCY_LIMIT) begin
        urgency[i] <= urgency[i] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        priority_mask[b] <= '0;
      end else if (grant_valid[b]) begin
        priority_mask[b] <= above[b][4:1];
      end
    end
  end

endmodule
