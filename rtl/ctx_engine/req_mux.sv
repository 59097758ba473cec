// Request channel multiplexer

module req_mux
  import sem_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Lookup requests
  input  logic lookup_valid,
  input  logic [TAG_W-1:0] lookup_tag,
  input  logic [1:0] lookup_type,
  input  logic [MAC_W-1:0] lookup_mac,
  output logic lookup_ready,

  // Insert, delete and timer arm words
  input  logic update_valid,
  input  req_word_t update_word,
  output logic update_ready,

  // Register read data
  input  logic read_valid,
  input  logic [31:0] read_data,
  input  logic [11:0] read_address,
  output logic read_ready,

  // Request channel
  output logic req_valid,
  input  logic req_ready,
  output logic [111:0] req_data
);

  // Source indices
  localparam int LOOKUP = 0;
  localparam int UPDATE = 1;
  localparam int READ = 2;

  logic [2:0] source_valid;
  logic [2:0] grant_q;
  logic [2:0] pending;
  logic [2:0] transferred;
  logic [2:0] chosen;
  logic [2:0] grant_next;
  logic [1:0] priority_q;
  logic [1:0] priority_next;

  req_word_t lookup_word;
  req_word_t read_word;
  req_word_t incoming_word;
  logic incoming_valid;

  logic output_load;
  logic output_valid_q;
  logic output_valid_next;
  req_word_t output_word_q;
  logic skid_valid_q;
  logic skid_valid_next;
  req_word_t skid_word_q;

  // Format the lookup word
  always_comb begin
    lookup_word = '0;
    lookup_word.op = REQ_LOOKUP;
    lookup_word.tag = lookup_tag;
    lookup_word.key_type = lookup_type;
    lookup_word.mac = lookup_mac;
  end

  // Format the read data word
  always_comb begin
    read_word = '0;
    read_word.op = REQ_READ_DATA;
    read_word.data = read_data;
    read_word.addr = read_address;
  end

  // Select the granted source
  assign source_valid = {read_valid, update_valid, lookup_valid};
  assign transferred = source_valid & grant_q;
  assign incoming_valid = |transferred;

  always_comb begin
    if (grant_q[UPDATE]) begin
      incoming_word = update_word;
    end else if (grant_q[READ]) begin
      incoming_word = read_word;
    end else begin
      incoming_word = lookup_word;
    end
  end

  // Output register and skid entry
  // The output register loads straight from the granted source when it is free, so a lookup
  // reaches the request channel in the cycle after its valid rises.
  assign output_load = !output_valid_q || req_ready;
  assign output_valid_next = output_load ? (skid_valid_q || incoming_valid) : 1'b1;
  assign skid_valid_next = !output_load && (skid_valid_q || incoming_valid);

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_word_q <= skid_valid_q ? skid_word_q : incoming_word;
    end
  end

  // Copy every incoming word into the skid entry
  // A grant implies an empty skid entry, so the copy never overwrites a held word; it is kept
  // only when the output register stalls, and req_ready does not drive this enable.
  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      skid_word_q <= incoming_word;
    end
  end

  // Find sources that wait with valid held
  assign pending = source_valid & ~grant_q;

  // Pick the first waiting source in round-robin order
  always_comb begin
    case (priority_q)
      2'd1: chosen = pending[UPDATE] ? 3'b010 : (pending[READ] ? 3'b100 : {2'b00, pending[LOOKUP]});
      2'd2: chosen = pending[READ] ? 3'b100 : (pending[LOOKUP] ? 3'b001 : {1'b0, pending[UPDATE], 1'b0});
      default: chosen = pending[LOOKUP] ? 3'b001 : (pending[UPDATE] ? 3'b010 : {pending[READ], 2'b00});
    endcase
  end

  // Grant one source for the next cycle
  // A grant is given only while the skid entry stays empty, so one more word always fits.
  // With nothing waiting the grant rests on the lookup source, which keeps lookups at full rate.
  always_comb begin
    grant_next = '0;
    if (!skid_valid_next) begin
      grant_next = (|pending) ? chosen : 3'b001;
    end
  end

  // Move the priority past the source just served
  always_comb begin
    priority_next = priority_q;
    if (transferred[LOOKUP]) begin
      priority_next = 2'd1;
    end else if (transferred[UPDATE]) begin
      priority_next = 2'd2;
    end else if (transferred[READ]) begin
      priority_next = 2'd0;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      grant_q <= '0;
      priority_q <= 2'd0;
    end else begin
      output_valid_q <= output_valid_next;
      skid_valid_q <= skid_valid_next;
      grant_q <= grant_next;
      priority_q <= priority_next;
    end
  end

  // Drive the channel
  assign req_valid = output_valid_q;
  assign req_data = output_word_q;
  assign lookup_ready = grant_q[LOOKUP];
  assign update_ready = grant_q[UPDATE];
  assign read_ready = grant_q[READ];

endmodule
