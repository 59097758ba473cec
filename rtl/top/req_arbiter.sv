// Lookup request arbiter

module req_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  // Station heads
  input  logic [3:0]       station_valid,
  input  logic [3:0][1:0]  station_op,
  input  logic [3:0][3:0]  station_tag,
  input  logic [3:0][1:0]  station_key_type,
  input  logic [3:0][9:0]  station_ctx,
  input  logic [3:0][23:0] station_signature,
  input  logic [3:0][3:0][10:0] station_sets,
  output logic [3:0]       station_grant,

  // Result places freed by the routers
  input  logic [3:0]       credit_return,

  // Ingress register to the lookup table
  output logic             ingress_valid,
  output logic [1:0]       ingress_port,
  output logic [1:0]       ingress_op,
  output logic [3:0]       ingress_tag,
  output logic [1:0]       ingress_key_type,
  output logic [9:0]       ingress_ctx,
  output logic [23:0]      ingress_signature,
  output logic [3:0][10:0] ingress_sets,
  input  logic             ingress_take
);

  localparam logic [2:0] RESULT_PLACES = 3'd4;

  logic [3:0][2:0] credit;
  logic [3:0]      eligible;
  logic [3:0]      priority_mask;
  logic [3:0]      masked;
  logic [3:0]      grant;
  logic            accept;
  logic [1:0]      grant_port;
  logic            head_free;

  logic             skid_valid;
  logic [1:0]       skid_port;
  logic [1:0]       skid_op;
  logic [3:0]       skid_tag;
  logic [1:0]       skid_key_type;
  logic [9:0]       skid_ctx;
  logic [23:0]      skid_signature;
  logic [3:0][10:0] skid_sets;

  // Admit only ports with a free result place
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      eligible[port] = station_valid[port] && (credit[port] != 3'd0) && enable && !skid_valid;
    end
  end

  // Pick round robin, starting after the last grant
  assign masked = eligible & priority_mask;

  always_comb begin
    grant = 4'b0000;
    if (masked[0]) begin
      grant = 4'b0001;
    end else if (masked[1]) begin
      grant = 4'b0010;
    end else if (masked[2]) begin
      grant = 4'b0100;
    end else if (masked[3]) begin
      grant = 4'b1000;
    end else if (eligible[0]) begin
      grant = 4'b0001;
    end else if (eligible[1]) begin
      grant = 4'b0010;
    end else if (eligible[2]) begin
      grant = 4'b0100;
    end else if (eligible[3]) begin
      grant = 4'b1000;
    end
  end

  assign station_grant = grant;
  assign accept = |grant;
  assign grant_port = {grant[3] || grant[2], grant[3] || grant[1]};

  // Move the mask past the granted port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= 4'b1111;
    end else if (accept) begin
      priority_mask <= {grant[2] || grant[1] || grant[0], grant[1] || grant[0], grant[0], 1'b0};
    end
  end

  // Count result places per port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {4{RESULT_PLACES}};
    end else begin
      for (int port = 0; port < 4; port++) begin
        credit[port] <= credit[port] - {2'b00, grant[port]} + {2'b00, credit_return[port]};
      end
    end
  end

  // Ingress head and skid
  assign head_free = !ingress_valid || ingress_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      ingress_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && skid_valid) begin
      ingress_port <= skid_port;
      ingress_op <= skid_op;
      ingress_tag <= skid_tag;
      ingress_key_type <= skid_key_type;
      ingress_ctx <= skid_ctx;
      ingress_signature <= skid_signature;
      ingress_sets <= skid_sets;
    end else if (head_free && accept) begin
      ingress_port <= grant_port;
      ingress_op <= station_op[grant_port];
      ingress_tag <= station_tag[grant_port];
      ingress_key_type <= station_key_type[grant_port];
      ingress_ctx <= station_ctx[grant_port];
      ingress_signature <= station_signature[grant_port];
      ingress_sets <= station_sets[grant_port];
    end
  end

  always_ff @(posedge clk) begin
    if (!head_free && accept) begin
      skid_port <= grant_port;
      skid_op <= station_op[grant_port];
      skid_tag <= station_tag[grant_port];
      skid_key_type <= station_key_type[grant_port];
      skid_ctx <= station_ctx[grant_port];
      skid_signature <= station_signature[grant_port];
      skid_sets <= station_sets[grant_port];
    end
  end

endmodule
