// Result record FIFO and the result stream.
module bsm_result (
  input  logic        clk,
  input  logic        rst,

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

  // RECORD STORAGE
  // Words 3 and 4 are kept at their own width and sign-extended on the way out.
  logic [59:0] store_word0 [RECORDS];
  logic [63:0] store_word1 [RECORDS];
  logic [63:0] store_word2 [RECORDS];
  logic [32:0] store_frame_dose [RECORDS];
  logic [47:0] store_spot_dose [RECORDS];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  word_index;
  logic        load;
  logic        pop;
  logic        write;
  logic [63:0] head_word;

  assign load = (count != 3'd0) && (!res_tvalid || res_tready);
  assign pop = load && (word_index == 3'd4);
  assign write = rec_valid && ((count != 3'd4) || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int record = 0; record < RECORDS; record++) begin
        store_word0[record] <= '0;
        store_word1[record] <= '0;
        store_word2[record] <= '0;
        store_frame_dose[record] <= '0;
        store_spot_dose[record] <= '0;
      end
    end else if (write) begin
      store_word0[write_pointer] <= rec_word0;
      store_word1[write_pointer] <= rec_word1;
      store_word2[write_pointer] <= rec_word2;
      store_frame_dose[write_pointer] <= rec_frame_dose;
      store_spot_dose[write_pointer] <= rec_spot_dose;
    end
  end

  // POINTERS AND DROPS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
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
      if (rec_valid && !write) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // OUTPUT REGISTER
  always_comb begin
    case (word_index)
      3'd0: head_word = {4'b0, store_word0[read_pointer]};
      3'd1: head_word = store_word1[read_pointer];
      3'd2: head_word = store_word2[read_pointer];
      3'd3: head_word = 64'($signed(store_frame_dose[read_pointer]));
      default: head_word = 64'($signed(store_spot_dose[read_pointer]));
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_index <= '0;
      res_tvalid <= 1'b0;
      res_tdata <= '0;
      res_tlast <= 1'b0;
    end else if (load) begin
      word_index <= pop ? 3'd0 : word_index + 3'd1;
      res_tvalid <= 1'b1;
      res_tdata <= head_word;
      res_tlast <= pop;
    end else if (res_tready) begin
      res_tvalid <= 1'b0;
    end
  end

endmodule
