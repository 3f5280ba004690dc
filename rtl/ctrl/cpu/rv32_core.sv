// RV32I core in two stages. Fetch is the instruction memory's own address register: execute works out the next
// PC in the same cycle and presents it to the memory, so a taken branch or jump costs no cycle. Execute decodes,
// reads the LUT-RAM register file, and retires the instruction or holds it for a second cycle (shifts by a
// register, and every load and store, a register-bus access until its answer). A fault halts the core on the
// faulting instruction with no register, memory or bus write made by it.
module rv32_core #(
  parameter int FETCH_ADDRESS_BITS = 14
) (
  input  logic        clk,
  input  logic        rst,

  // instruction fetch, the word arrives one cycle after an enabled address
  output logic        fetch_enable,
  output logic [FETCH_ADDRESS_BITS-1:2] fetch_address,
  input  logic [31:0] fetch_instruction,

  // data port, held from the first cycle of an access until ready or fault, which come from registers
  output logic        data_valid,
  output logic        data_write,
  output logic [31:0] data_address,
  output logic [3:0]  data_byte_enable,
  output logic [31:0] data_wdata,
  input  logic        data_ready,
  input  logic        data_fault,
  input  logic [31:0] data_rdata,

  output logic        running,
  output logic        halted,
  output logic [1:0]  halt_cause,
  output logic [31:0] pc
);

  localparam logic [1:0] CauseIllegal = 2'd1;
  localparam logic [1:0] CauseTrap    = 2'd2;
  localparam logic [1:0] CauseAccess  = 2'd3;

  logic        execute_valid, active;
  logic [31:0] instruction;

  assign active      = execute_valid && !halted;
  assign instruction = fetch_instruction;

  // fields
  logic [6:0] opcode, funct7;
  logic [4:0] rd, rs1, rs2;
  logic [2:0] funct3;

  assign opcode = instruction[6:0];
  assign rd     = instruction[11:7];
  assign funct3 = instruction[14:12];
  assign rs1    = instruction[19:15];
  assign rs2    = instruction[24:20];
  assign funct7 = instruction[31:25];

  // immediates
  logic [31:0] imm_i, imm_s, imm_b, imm_u, imm_j;

  assign imm_i = {{20{instruction[31]}}, instruction[31:20]};
  assign imm_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign imm_b = {{20{instruction[31]}}, instruction[7], instruction[30:25], instruction[11:8], 1'b0};
  assign imm_u = {instruction[31:12], 12'b0};
  assign imm_j = {{12{instruction[31]}}, instruction[19:12], instruction[20], instruction[30:21], 1'b0};

  // decode
  logic is_lui, is_auipc, is_jal, is_jalr, is_branch, is_load, is_store, is_op_imm, is_op, is_fence, is_trap;
  logic legal;

  always_comb begin
    is_lui    = opcode == 7'b0110111;
    is_auipc  = opcode == 7'b0010111;
    is_jal    = opcode == 7'b1101111;
    is_jalr   = opcode == 7'b1100111 && funct3 == 3'b000;
    is_branch = opcode == 7'b1100011 && funct3[2:1] != 2'b01;
    is_load   = opcode == 7'b0000011 && funct3 != 3'b011 && funct3[2:1] != 2'b11;
    is_store  = opcode == 7'b0100011 && funct3[2] == 1'b0 && funct3 != 3'b011;
    is_fence  = opcode == 7'b0001111 && funct3 == 3'b000;
    is_trap   = instruction == 32'h0000_0073 || instruction == 32'h0010_0073;

    case (funct3)
      3'b001:  is_op_imm = funct7 == 7'b0000000;
      3'b101:  is_op_imm = funct7 == 7'b0000000 || funct7 == 7'b0100000;
      default: is_op_imm = 1'b1;
    endcase
    is_op_imm = is_op_imm && opcode == 7'b0010011;

    is_op = opcode == 7'b0110011
            && (funct7 == 7'b0000000 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101)));

    legal = is_lui || is_auipc || is_jal || is_jalr || is_branch || is_load || is_store || is_op_imm || is_op
            || is_fence || is_trap;
  end

  // register file
  // The registers are cleared at configuration only and keep their values through a reset of the core. x0 is
  // never written, so its word stays zero and the read ports need no zero select on the critical path.
  logic [31:0] registers [32];
  logic [31:0] rs1_value, rs2_value;
  logic        register_write;
  logic [31:0] writeback_data;

  initial for (int i = 0; i < 32; i++) registers[i] = '0;

  always_ff @(posedge clk)
    if (register_write) registers[rd] <= writeback_data;

  assign rs1_value = registers[rs1];
  assign rs2_value = registers[rs2];

  // arithmetic and logic
  logic [31:0] operand_b, sum, alu_result;
  logic [31:0] shift_right;
  logic [4:0]  shift_amount, shift_register;
  logic        register_shift, shift_ready;
  logic        subtract, less;

  assign operand_b   = opcode[5] ? rs2_value : imm_i;
  assign subtract    = opcode[5] && instruction[30];
  assign sum         = rs1_value + (subtract ? ~operand_b : operand_b) + {31'b0, subtract};
  assign shift_right = 32'($signed({instruction[30] && rs1_value[31], rs1_value}) >>> shift_amount);

  // A shift by a register takes its amount from a register loaded in a first cycle, because the register-file
  // read followed by the five shift stages does not fit in one cycle at the margin we keep.
  assign register_shift = is_op && funct3[1:0] == 2'b01;
  assign shift_amount   = opcode[5] ? shift_register : rs2;

  always_ff @(posedge clk)
    shift_register <= rs2_value[4:0];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      shift_ready <= 1'b0;
    else
      shift_ready <= active && register_shift && !shift_ready;

  // One unsigned compare serves SLT and SLTU, because inverting both sign bits orders signed values unsigned.
  assign less = {rs1_value[31] ^ !funct3[0], rs1_value[30:0]} < {operand_b[31] ^ !funct3[0], operand_b[30:0]};

  // sum and less are late, so they are merged into the write-back word last
  always_comb
    case (funct3)
      3'b001:  alu_result = rs1_value << shift_amount;
      3'b100:  alu_result = rs1_value ^ operand_b;
      3'b101:  alu_result = shift_right;
      3'b110:  alu_result = rs1_value | operand_b;
      3'b111:  alu_result = rs1_value & operand_b;
      default: alu_result = '0;
    endcase

  // next PC
  logic [31:0] pc_plus_4, pc_relative, address_sum, next_pc;
  logic        taken, jump;

  assign pc_plus_4   = pc + 32'd4;
  assign pc_relative = pc + (is_jal ? imm_j : is_auipc ? imm_u : imm_b);
  assign address_sum = rs1_value + (is_store ? imm_s : imm_i);

  // The branch compare reads rs2 directly, to keep the immediate select off the path to the fetch address.
  logic branch_equal, branch_less;

  assign branch_equal = rs1_value == rs2_value;
  assign branch_less  = {rs1_value[31] ^ !funct3[1], rs1_value[30:0]} < {rs2_value[31] ^ !funct3[1], rs2_value[30:0]};

  assign taken  = (funct3[2] ? branch_less : branch_equal) ^ funct3[0];
  assign jump   = is_jal || is_jalr || (is_branch && taken);
  assign next_pc = !jump ? pc_plus_4 : is_jalr ? {address_sum[31:1], 1'b0} : pc_relative;

  // data port
  logic access, access_misaligned;

  assign access            = is_load || is_store;
  assign access_misaligned = (funct3[1:0] == 2'b01 && address_sum[0])
                             || (funct3[1:0] == 2'b10 && address_sum[1:0] != 2'b00);

  assign data_valid   = execute_valid && !halted && access && !access_misaligned;
  assign data_write   = is_store;
  assign data_address = address_sum;

  always_comb
    case (funct3[1:0])
      2'b00: begin
        data_byte_enable = 4'b0001 << address_sum[1:0];
        data_wdata       = {4{rs2_value[7:0]}};
      end
      2'b01: begin
        data_byte_enable = address_sum[1] ? 4'b1100 : 4'b0011;
        data_wdata       = {2{rs2_value[15:0]}};
      end
      default: begin
        data_byte_enable = 4'b1111;
        data_wdata       = rs2_value;
      end
    endcase

  // load alignment
  // The byte offset is taken from a register, which holds the same address in the cycle the data arrives.
  logic [1:0]  load_offset;
  logic [15:0] load_shifted;
  logic [31:0] load_value;

  always_ff @(posedge clk)
    load_offset <= address_sum[1:0];

  assign load_shifted = 16'(data_rdata >> {load_offset, 3'b000});

  always_comb
    case (funct3)
      3'b000:  load_value = {{24{load_shifted[7]}}, load_shifted[7:0]};
      3'b001:  load_value = {{16{load_shifted[15]}}, load_shifted[15:0]};
      3'b100:  load_value = {24'b0, load_shifted[7:0]};
      3'b101:  load_value = {16'b0, load_shifted[15:0]};
      default: load_value = data_rdata;
    endcase

  // halt and retire
  logic       halt_now, stall, retire, writes_rd;
  logic [1:0] cause;

  // A misaligned target or one beyond the instruction memory is marked at fetch and halts before its word is
  // decoded, which keeps the branch compare off the halt logic. As in the ISA, a misaligned target is reported
  // at the jump or branch (the previous PC), a fetch outside the memory at the address fetched.
  logic        fetch_fault, fetch_misaligned;
  logic [31:0] previous_pc;

  always_comb begin
    if (fetch_fault)
      cause = CauseAccess;
    else if (!legal)
      cause = CauseIllegal;
    else if (is_trap)
      cause = CauseTrap;
    else
      cause = CauseAccess;
    halt_now = active && (fetch_fault || !legal || is_trap || (access && (access_misaligned || data_fault)));
  end

  assign stall  = (data_valid && !data_fault && !data_ready) || (register_shift && !shift_ready);
  assign retire = active && !halt_now && !stall;

  // The write enable leaves the address decode off its path: a load writes exactly when its data is ready.
  assign writes_rd = is_lui || is_auipc || is_op_imm || (is_op && (!register_shift || shift_ready)) || is_jal
                     || is_jalr;

  // A jump to a misaligned target halts at the next fetch, and its link register must stay unwritten
  logic jump_misaligned;

  assign jump_misaligned = (is_jal && pc_relative[1]) || (is_jalr && address_sum[1]);

  assign register_write = active && !fetch_fault && rd != 5'd0 && !jump_misaligned
                          && (is_load ? data_ready : writes_rd);

  logic        result_sum, result_less;
  logic [31:0] early_result;

  assign result_sum  = (is_op || is_op_imm) && funct3 == 3'b000;
  assign result_less = (is_op || is_op_imm) && funct3[2:1] == 2'b01;

  assign early_result = ({32{is_lui}} & imm_u) | ({32{is_auipc}} & pc_relative)
                        | ({32{is_jal || is_jalr}} & pc_plus_4) | ({32{is_load}} & load_value)
                        | ({32{is_op || is_op_imm}} & alu_result);

  assign writeback_data = (result_sum ? sum : early_result) | {31'b0, result_less && less};

  // fetch
  logic [31:0] fetch_pc;

  assign fetch_enable  = retire || !execute_valid;
  assign fetch_pc      = execute_valid ? next_pc : '0;
  assign fetch_address = fetch_pc[FETCH_ADDRESS_BITS-1:2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      execute_valid    <= 1'b0;
      fetch_fault      <= 1'b0;
      fetch_misaligned <= 1'b0;
      pc               <= '0;
      previous_pc      <= '0;
      halted           <= 1'b0;
      halt_cause       <= '0;
    end else begin
      if (fetch_enable) begin
        execute_valid    <= 1'b1;
        fetch_fault      <= fetch_pc[1] || fetch_pc[31:FETCH_ADDRESS_BITS] != '0;
        fetch_misaligned <= fetch_pc[1];
        pc               <= fetch_pc;
        previous_pc      <= pc;
      end
      if (halt_now) begin
        halted     <= 1'b1;
        halt_cause <= cause;
        if (fetch_misaligned) pc <= previous_pc;
      end
    end

  assign running = execute_valid && !halted;

endmodule
