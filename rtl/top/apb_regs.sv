// APB register file

module apb_regs (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the core clock
  output logic        crossing_request,
  output logic        crossing_write,
  output logic [2:0]  crossing_target,
  output logic [11:0] crossing_address,
  output logic [31:0] crossing_write_data,
  input  logic        crossing_ack,
  input  logic [31:0] crossing_read_data,
  input  logic        crossing_error,
  input  logic        core_ready
);

  localparam logic [31:0] DESIGN_ID = 32'h5E0A_0100;
  localparam logic [2:0] TARGET_TOP = 3'd0;

  logic        ack_sync;
  logic        core_ready_sync;
  logic [1:0]  settle_count;
  logic        settled;
  logic [31:0] scratch;

  logic       access;
  logic       aligned;
  logic [3:0] region;
  logic [9:0] word;
  logic       is_top;
  logic       is_partition;
  logic       is_id;
  logic       is_scratch;
  logic       is_core_register;

  // Synchronize the acknowledge and the core ready level
  sync_bit u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(crossing_ack),
    .data_out(ack_sync)
  );

  // Keep the ready synchronizer out of the APB reset
  // It follows a clk_core level, so the first access after rst_apb_n must already see the true state.
  sync_bit u_ready_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(core_ready),
    .data_out(core_ready_sync)
  );

  // Wait after reset until the acknowledge has passed the synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd3;

  // Decode the access phase
  assign access = apb_psel && apb_penable && !apb_pready;
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign region = apb_paddr[15:12];
  assign word = apb_paddr[11:2];
  assign is_top = aligned && (region == 4'd0);
  assign is_partition = aligned && (region >= 4'd1) && (region <= 4'd4);
  assign is_id = is_top && (word == 10'h000);
  assign is_scratch = is_top && (word == 10'h008);
  assign is_core_register = is_top && ((word == 10'h001) || (word == 10'h002) || ((word >= 10'h004) && (word <= 10'h007)));

  // Serve local registers, errors and the crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      crossing_request <= 1'b0;
      scratch <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (crossing_request) begin
        if (ack_sync) begin
          crossing_request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= crossing_error;
          apb_prdata <= crossing_read_data;
        end else if (!core_ready_sync) begin
          crossing_request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end
      end else if (access) begin
        if (is_id) begin
          apb_pready <= 1'b1;
          apb_prdata <= DESIGN_ID;
        end else if (is_scratch) begin
          apb_pready <= 1'b1;
          apb_prdata <= scratch;
          if (apb_pwrite) begin
            scratch <= apb_pwdata;
          end
        end else if (!(is_core_register || is_partition) || !core_ready_sync) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (settled && !ack_sync) begin
          crossing_request <= 1'b1;
        end
      end
    end
  end

  // Hold the request fields while the request is high
  always_ff @(posedge clk) begin
    if (!crossing_request && access) begin
      crossing_write <= apb_pwrite;
      crossing_target <= is_top ? TARGET_TOP : region[2:0];
      crossing_address <= {2'b00, word};
      crossing_write_data <= apb_pwdata;
    end
  end

endmodule
