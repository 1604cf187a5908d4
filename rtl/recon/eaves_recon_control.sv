// Partition sequencer: steps and passes of one tile, the issue of every bank
// read and the two front stages that follow a read to the registers at the
// bank pins. A butterfly pass issues 1,024 reads and then waits 7 cycles for
// its last write, so the next pass starts 1,031 cycles after it. The splits
// and the crop use the write queues, so they end once the pipeline and the
// queues are empty. A load write freezes the issue and the pipeline for one
// cycle. In the readout only a stalled phase output stops the front stages,
// and a load write just skips one read.
module eaves_recon_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        freeze,
  input  logic        tile_loaded,
  input  logic [1:0]  tile_flags,
  input  logic [5:0]  carrier0_row,
  input  logic [4:0]  carrier0_column,
  input  logic [5:0]  carrier1_row,
  input  logic [4:0]  carrier1_column,
  input  logic        kernel_valid,
  input  logic [31:0] kernel_data,
  input  logic        cordic_hold,
  input  logic        pipeline_empty,
  input  logic        write_register_valid,
  input  logic        queues_empty,
  input  logic [1:0]  write_flags,
  output logic        tile_taken,
  output logic        crop_done,
  output logic        kernel_request,
  output logic        mode_crop,
  output logic        mode_inverse,
  output logic        mode_row_split,
  output logic        mode_dc_split,
  output logic [1:0]  pass_shift,
  output logic        pipeline_enable,
  output logic        front_advance,
  output logic [3:0]  bank_read,
  output logic [9:0]  bank_read_address [4],
  output logic        operand_valid,
  output logic        operand_second,
  output logic        operand_readout,
  output logic [1:0]  operand_select_a,
  output logic [1:0]  operand_select_b,
  output logic [4:0]  operand_twiddle,
  output logic [31:0] operand_kernel,
  output logic [11:0] operand_word0,
  output logic [11:0] operand_word1,
  output logic        operand_special,
  output logic        operand_mirror
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_ROW,
    STEP_ROW_SPLIT,
    STEP_COLUMN,
    STEP_DC_SPLIT,
    STEP_CROP,
    STEP_INVERSE,
    STEP_READOUT
  } step_t;

  // operation kinds carried with a read
  typedef struct packed {
    logic        pair;
    logic        crop;
    logic        second;
    logic        readout;
    logic [1:0]  select_a;
    logic [1:0]  select_b;
    logic [4:0]  twiddle;
    logic [11:0] word0;
    logic [11:0] word1;
    logic        special;
    logic        mirror;
  } token_t;

  function automatic logic [1:0] bank_of(input logic [11:0] word);
    bank_of = {^(word & 12'hAAA), ^(word & 12'h555)};
  endfunction

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      reverse6[bit_index] = value[5-bit_index];
    end
  endfunction

  function automatic logic [1:0] shift_of(input logic [1:0] flags);
    shift_of = flags[1] ? 2'd2 : flags[0] ? 2'd1 : 2'd0;
  endfunction

  step_t       step;
  logic [3:0]  pass;
  logic [11:0] count;
  logic        issue_advance;
  logic        issuing;
  logic        all_empty;
  logic        last_pass;

  // Operation at the current count

  logic [11:0] read_word0;
  logic [11:0] read_word1;
  logic [11:0] write_word0;
  logic [11:0] write_word1;
  logic [4:0]  twiddle;
  logic        special;

  eaves_recon_address u_address (
    .step_column    (step == STEP_COLUMN),
    .step_inverse   (step == STEP_INVERSE),
    .step_row_split (step == STEP_ROW_SPLIT),
    .step_dc_split  (step == STEP_DC_SPLIT),
    .step_readout   (step == STEP_READOUT),
    .pass           (pass),
    .count          (count[10:0]),
    .read_word0     (read_word0),
    .read_word1     (read_word1),
    .write_word0    (write_word0),
    .write_word1    (write_word1),
    .twiddle        (twiddle),
    .special        (special)
  );

  always_comb begin
    case (step)
      STEP_ROW, STEP_COLUMN, STEP_INVERSE: issuing = count < 12'd1024;
      STEP_ROW_SPLIT:                      issuing = count < 12'd2048;
      STEP_DC_SPLIT:                       issuing = count < 12'd64;
      STEP_READOUT:                        issuing = count < 12'd1024;
      default:                             issuing = 1'b0;
    endcase
  end

  assign issue_advance   = !freeze && !(step == STEP_READOUT && cordic_hold);
  assign front_advance   = step == STEP_READOUT ? !cordic_hold : !freeze;
  // the pipeline clock runs on until its last write has left
  assign pipeline_enable = !freeze && (step != STEP_IDLE && step != STEP_READOUT || !pipeline_empty || write_register_valid);

  // The datapath modes follow the step one cycle late, which is early enough
  // because a step's first read reaches edge 2 four cycles after it starts.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mode_crop      <= 1'b0;
      mode_inverse   <= 1'b0;
      mode_row_split <= 1'b0;
      mode_dc_split  <= 1'b0;
    end else begin
      mode_crop      <= step == STEP_CROP;
      mode_inverse   <= step == STEP_INVERSE;
      mode_row_split <= step == STEP_ROW_SPLIT;
      mode_dc_split  <= step == STEP_DC_SPLIT;
    end
  end

  // Issue register, edge -1

  logic   issue_valid;
  token_t issue;
  logic   issue_done;

  assign issue_done = issue_valid && issue_advance;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (issue_advance) begin
      issue_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_advance) begin
      issue.pair     <= step == STEP_ROW || step == STEP_COLUMN || step == STEP_INVERSE;
      issue.crop     <= 1'b0;
      issue.second   <= count[0];
      issue.readout  <= step == STEP_READOUT;
      issue.select_a <= bank_of(read_word0);
      issue.select_b <= bank_of(read_word1);
      issue.twiddle  <= twiddle;
      issue.word0    <= write_word0;
      issue.word1    <= write_word1;
      issue.special  <= special;
      issue.mirror   <= 1'b0;
    end
  end

  logic [11:0] issue_read0;
  logic [11:0] issue_read1;

  always_ff @(posedge clk) begin
    if (issue_advance) begin
      issue_read0 <= read_word0;
      issue_read1 <= read_word1;
    end
  end

  // Crop: one spectrum read per kernel word, in element order

  logic [11:0] element;
  logic [10:0] crop_word;
  logic        crop_mirror;
  logic        crop_read;
  logic [10:0] next_element;
  logic [10:0] next_crop_word;
  logic        next_crop_mirror;

  assign crop_read    = step == STEP_CROP && kernel_valid && !element[11];
  assign next_element = step == STEP_CROP ? element[10:0] + 11'd1 : 11'd0;

  // v = (vc + dv) mod 64 and q = uc + du; a negative q reads the conjugate
  // of S[64 - v][-q]
  always_comb begin
    logic               field;
    logic [5:0]         row;
    logic [6:0]         column;
    logic [5:0]         spectrum_row;
    logic signed [6:0]  spectrum_column;
    field            = next_element[10];
    row              = field ? carrier1_row : carrier0_row;
    column           = {2'b00, field ? carrier1_column : carrier0_column};
    spectrum_row     = row + {next_element[9], next_element[9:5]};
    spectrum_column  = $signed(column) + $signed({{2{next_element[4]}}, next_element[4:0]});
    next_crop_mirror = spectrum_column < 0;
    if (next_crop_mirror) begin
      next_crop_word = {5'(-spectrum_column), reverse6(6'd0 - spectrum_row)};
    end else begin
      next_crop_word = {spectrum_column[4:0], reverse6(spectrum_row)};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      element <= 12'd0;
    end else if (step != STEP_CROP || crop_read) begin
      element <= step == STEP_CROP ? element + 12'd1 : 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (step != STEP_CROP || crop_read) begin
      crop_word   <= next_crop_word;
      crop_mirror <= next_crop_mirror;
    end
  end

  // Bank reads

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank]         = 1'b0;
      bank_read_address[bank] = issue_read0[11:2];
      if (issue_done && bank_of(issue_read0) == 2'(bank)) begin
        bank_read[bank] = 1'b1;
      end
      if (issue_done && (issue.pair || issue.readout) && bank_of(issue_read1) == 2'(bank)) begin
        bank_read[bank]         = 1'b1;
        bank_read_address[bank] = issue_read1[11:2];
      end
      if (crop_read && bank_of({1'b0, crop_word}) == 2'(bank)) begin
        bank_read[bank]         = 1'b1;
        bank_read_address[bank] = {1'b0, crop_word[10:2]};
      end
    end
  end

  // Front stages: edge 0 (bank access) and edge 1 (registers at the bank pins)

  logic   token0_valid;
  logic   token1_valid;
  token_t token0;
  token_t token1;
  token_t crop_token;
  logic [31:0] kernel0;

  always_comb begin
    crop_token          = '0;
    crop_token.crop     = 1'b1;
    crop_token.select_a = bank_of({1'b0, crop_word});
    crop_token.select_b = bank_of({1'b0, crop_word});
    crop_token.word0    = {1'b1, element[10:0]};
    crop_token.word1    = {1'b1, element[10:0]};
    crop_token.mirror   = crop_mirror;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      token0_valid <= 1'b0;
      token1_valid <= 1'b0;
    end else if (front_advance) begin
      token0_valid <= issue_done || crop_read;
      token1_valid <= token0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_advance) begin
      token0  <= crop_read ? crop_token : issue;
      token1  <= token0;
      kernel0 <= kernel_data;
      operand_kernel <= kernel0;
    end
  end

  assign operand_valid    = token1_valid && (token1.pair || token1.crop);
  assign operand_second   = token1_valid && !token1.pair && !token1.crop && !token1.readout && token1.second;
  assign operand_readout  = token1_valid && token1.readout;
  assign operand_select_a = token1.select_a;
  assign operand_select_b = token1.select_b;
  assign operand_twiddle  = token1.twiddle;
  assign operand_word0    = token1.word0;
  assign operand_word1    = token1.word1;
  assign operand_special  = token1.special;
  assign operand_mirror   = token1.mirror;

  assign all_empty = !issue_valid && !token0_valid && !token1_valid && pipeline_empty && !write_register_valid && queues_empty;

  // Steps and passes

  assign last_pass = step == STEP_INVERSE ? pass == 4'd9 : pass == 4'd5;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step           <= STEP_IDLE;
      pass           <= 4'd0;
      count          <= 12'd0;
      tile_taken     <= 1'b0;
      crop_done      <= 1'b0;
      kernel_request <= 1'b0;
    end else begin
      tile_taken <= 1'b0;
      crop_done  <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (tile_loaded) begin
            step       <= STEP_ROW;
            pass       <= 4'd0;
            count      <= 12'd0;
            tile_taken <= 1'b1;
          end
        end
        STEP_ROW, STEP_COLUMN, STEP_INVERSE: begin
          if (issue_advance) begin
            count <= count + 12'd1;
            if (count == 12'd1030) begin
              count <= 12'd0;
              pass  <= pass + 4'd1;
              if (last_pass) begin
                pass <= 4'd0;
                case (step)
                  STEP_ROW:    step <= STEP_ROW_SPLIT;
                  STEP_COLUMN: step <= STEP_DC_SPLIT;
                  default:     step <= STEP_READOUT;
                endcase
              end
            end
          end
        end
        STEP_ROW_SPLIT, STEP_DC_SPLIT: begin
          if (issue_advance && issuing) begin
            count <= count + 12'd1;
          end
          if (!issuing && all_empty) begin
            count <= 12'd0;
            step  <= step == STEP_ROW_SPLIT ? STEP_COLUMN : STEP_CROP;
            if (step == STEP_DC_SPLIT) begin
              kernel_request <= 1'b1;
            end
          end
        end
        STEP_CROP: begin
          if (crop_read && element[10:0] == 11'd2047) begin
            kernel_request <= 1'b0;
          end
          if (element[11] && all_empty) begin
            step      <= STEP_INVERSE;
            crop_done <= 1'b1;
          end
        end
        default: begin
          if (issue_advance && issuing) begin
            count <= count + 12'd1;
          end
          if (!issuing && all_empty) begin
            count <= 12'd0;
            if (tile_loaded) begin
              step       <= STEP_ROW;
              tile_taken <= 1'b1;
            end else begin
              step <= STEP_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Block-floating-point flags of the words that the current step writes. A
  // pass takes its shift with its second read, once the last write of the
  // step before has been counted, and its first write comes six cycles later.

  logic [1:0] flags_written;
  logic       step_second_read;

  assign step_second_read = issue_advance && count == 12'd1 && step != STEP_IDLE && step != STEP_CROP && step != STEP_READOUT;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flags_written <= 2'b00;
      pass_shift    <= 2'd0;
    end else begin
      if (step_second_read) begin
        pass_shift <= shift_of(step == STEP_ROW && pass == 4'd0 ? tile_flags : flags_written);
      end
      if (step_second_read || step == STEP_DC_SPLIT && !issuing && all_empty) begin
        flags_written <= 2'b00;
      end else if (write_register_valid && !freeze) begin
        flags_written <= flags_written | write_flags;
      end
    end
  end

endmodule
