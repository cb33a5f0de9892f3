// Result record FIFO and the result stream.
module bsm_result (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // RECORD
  input  logic        rec_valid,
  input  logic [59:0] rec_word0,
  input  logic [63:0] rec_word1,
  input  logic [63:0] rec_word2,
  input  logic [32:0] rec_frame_dose,
  input  logic [47:0] rec_spot_dose,

  // RESULT STREAM
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic [15:0] drop_count
);

  localparam int RECORDS = 4;

  // FIFO STATE
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  word_index;
  logic        write;
  logic        issue;
  logic        pop;
  logic [63:0] head_word;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_free;

  // Words leave the storage only while the skid register is empty, so neither
  // the pop nor the storage depends on res_tready.
  assign issue = (count != 3'd0) && !skid_valid;
  assign pop = issue && (word_index == 3'd4);
  assign write = rec_valid && ((count != 3'd4) || pop);

  // RECORD STORAGE
  // Each record has its own clock gate, opened for the one cycle it is written
  // and throughout reset, so that its registers see the reset.
  logic [59:0] store_word0 [RECORDS];
  logic [63:0] store_word1 [RECORDS];
  logic [63:0] store_word2 [RECORDS];
  logic [32:0] store_frame_dose [RECORDS];   // sign-extended on the way out
  logic [47:0] store_spot_dose [RECORDS];

  for (genvar record = 0; record < RECORDS; record++) begin : g_record
    logic        store_enable;
    logic        store_clk;
    logic [59:0] word0;
    logic [63:0] word1;
    logic [63:0] word2;
    logic [32:0] frame_dose;
    logic [47:0] spot_dose;

    assign store_enable = (write && write_pointer == 2'(record)) || rst;

    bsm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(store_enable),
      .test_enable(scan_en),
      .gated_clk(store_clk)
    );

    always_ff @(posedge store_clk) begin
      if (rst) begin
        word0 <= '0;
        word1 <= '0;
        word2 <= '0;
        frame_dose <= '0;
        spot_dose <= '0;
      end else begin
        word0 <= rec_word0;
        word1 <= rec_word1;
        word2 <= rec_word2;
        frame_dose <= rec_frame_dose;
        spot_dose <= rec_spot_dose;
      end
    end

    assign store_word0[record] = word0;
    assign store_word1[record] = word1;
    assign store_word2[record] = word2;
    assign store_frame_dose[record] = frame_dose;
    assign store_spot_dose[record] = spot_dose;
  end

  // POINTERS AND DROPS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      word_index <= '0;
      drop_count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (write && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !write) begin
        count <= count - 3'd1;
      end
      if (issue) begin
        word_index <= pop ? 3'd0 : word_index + 3'd1;
      end
      if (rec_valid && !write) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // HEAD WORD
  always_comb begin
    case (word_index)
      3'd0: head_word = {4'b0, store_word0[read_pointer]};
      3'd1: head_word = store_word1[read_pointer];
      3'd2: head_word = store_word2[read_pointer];
      3'd3: head_word = 64'($signed(store_frame_dose[read_pointer]));
      default: head_word = 64'($signed(store_spot_dose[read_pointer]));
    endcase
  end

  // OUTPUT AND SKID REGISTERS
  // A word issued while the output register is held goes to the skid register,
  // which then stops the issue until the output register takes it.
  assign output_free = !res_tvalid || res_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
      res_tdata <= '0;
      res_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (output_free) begin
      res_tvalid <= skid_valid || issue;
      res_tdata <= skid_valid ? skid_data : head_word;
      res_tlast <= skid_valid ? skid_last : pop;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
      skid_data <= head_word;
      skid_last <= pop;
    end
  end

endmodule
