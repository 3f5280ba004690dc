// RV32I core in three stages. Fetch is the instruction memory's own address register, decode works on the word
// at the memory output, and execute works from an instruction register, so no path of execute starts at the
// block RAM. Decode follows a JAL or a backward branch at once and has the memory's second port read the other
// path of a branch, which execute takes without a lost cycle when the branch goes the other way. A JALR costs a
// refetch. Execute reads the LUT-RAM register file and retires the instruction, or holds a load or store until
// its answer. A fault halts the core on the faulting instruction with no register, memory or bus write made by it.
module rv32_core #(
  parameter int FETCH_ADDRESS_BITS = 14
) (
  input  logic        clk,
  input  logic        rst,

  // instruction fetch, the word arrives one cycle after an enabled address
  output logic        fetch_enable,
  output logic [FETCH_ADDRESS_BITS-1:2] fetch_address,
  input  logic [31:0] fetch_instruction,

  // the other path of a branch in decode, read every cycle, the word arriving one cycle later
  output logic [FETCH_ADDRESS_BITS-1:2] alternate_address,
  input  logic [31:0] alternate_instruction,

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

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] jal_offset(logic [31:0] word);
    return {{12{word[31]}}, word[19:12], word[20], word[30:21], 1'b0};
  endfunction

  function automatic logic [31:0] branch_offset(logic [31:0] word);
    return {{20{word[31]}}, word[7], word[30:25], word[11:8], 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic        decode_valid, execute_valid, active;
  logic        predicted, alternate_ready, follow_alternate;
  logic [31:0] instruction;

  assign active = execute_valid && !halted;

  // decode
  // JAL and backward branches are followed here, and the other path of a branch is read on the second port.
  logic [FETCH_ADDRESS_BITS-1:2] decode_address, decode_sequential, decode_target, decode_next;
  logic [31:0] decode_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] decode_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        decode_jal, decode_jump;

  assign decode_word       = fetch_instruction;
  assign decode_jal        = decode_word[6:0] == 7'b1101111;
  assign decode_jump       = decode_valid && (decode_jal || (decode_word[6:0] == 7'b1100011 && decode_word[31]));
  assign decode_offset     = decode_jal ? jal_offset(decode_word) : branch_offset(decode_word);
  assign decode_sequential = decode_address + 1'b1;
  assign decode_target     = decode_address + decode_offset[FETCH_ADDRESS_BITS-1:2];
  assign decode_next       = decode_jump ? decode_target : decode_sequential;
  assign alternate_address = decode_jump ? decode_sequential : decode_target;

  // A word taken from the second port enters execute as not followed, and has no other path read for it.
  always_ff @(posedge clk)
    if (fetch_enable) begin
      instruction     <= follow_alternate ? alternate_instruction : decode_word;
      predicted       <= !follow_alternate && decode_jump;
      alternate_ready <= !follow_alternate;
    end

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
  assign imm_b = branch_offset(instruction);
  assign imm_u = {instruction[31:12], 12'b0};
  assign imm_j = jal_offset(instruction);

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
  logic [4:0]  shift_amount;
  logic        subtract, less;

  assign operand_b   = opcode[5] ? rs2_value : imm_i;
  assign subtract    = opcode[5] && instruction[30];
  assign sum         = rs1_value + (subtract ? ~operand_b : operand_b) + {31'b0, subtract};
  assign shift_right = 32'($signed({instruction[30] && rs1_value[31], rs1_value}) >>> shift_amount);
  assign shift_amount = opcode[5] ? rs2_value[4:0] : rs2;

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

  assign taken   = (funct3[2] ? branch_less : branch_equal) ^ funct3[0];
  assign jump    = is_jal || is_jalr || (is_branch && taken);
  assign next_pc = !jump ? pc_plus_4 : is_jalr ? {address_sum[31:1], 1'b0} : pc_relative;

  // A branch that decode followed the wrong way continues with the word from the second port, which the memory
  // read while the branch was in decode. That port is taken by a load or store only in the first cycle of the
  // access, when execute holds. Other refetches leave a bubble in execute.
  logic                          redirect;
  logic [FETCH_ADDRESS_BITS-1:2] after_alternate;

  assign redirect         = active && (is_jalr || (is_jal && !predicted) || (is_branch && taken != predicted));
  assign follow_alternate = redirect && is_branch && alternate_ready;
  assign after_alternate  = taken ? pc_relative[FETCH_ADDRESS_BITS-1:2] + 1'b1
                                  : pc[FETCH_ADDRESS_BITS-1:2] + (FETCH_ADDRESS_BITS-2)'(2);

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
  // A jump or taken branch to a target with bit 1 set halts on itself. A fetch outside the instruction memory
  // halts when its word reaches execute, at the address fetched, so a word that is refetched never halts.
  logic       halt_now, stall, retire, writes_rd;
  logic       fetch_fault, jump_misaligned, branch_misaligned;
  logic [1:0] cause;

  assign fetch_fault       = pc[31:FETCH_ADDRESS_BITS] != '0;
  assign jump_misaligned   = (is_jal && imm_j[1]) || (is_jalr && address_sum[1]);
  assign branch_misaligned = is_branch && taken && imm_b[1];

  always_comb begin
    if (fetch_fault)
      cause = CauseAccess;
    else if (!legal)
      cause = CauseIllegal;
    else if (is_trap)
      cause = CauseTrap;
    else
      cause = CauseAccess;
    halt_now = active && (fetch_fault || !legal || is_trap || jump_misaligned || branch_misaligned
                          || (access && (access_misaligned || data_fault)));
  end

  assign stall  = data_valid && !data_fault && !data_ready;
  assign retire = active && !halt_now && !stall;

  // The write enable leaves the address decode off its path: a load writes exactly when its data is ready.
  assign writes_rd = is_lui || is_auipc || is_op_imm || is_op || is_jal || is_jalr;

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
  // Every stage moves on together unless execute holds. A refetch from execute drops the word in decode. The
  // decode address is reset to the last word, so the first fetch after a reset reads word 0 without another
  // select in front of the memory.
  assign fetch_enable  = !halted && !(execute_valid && stall);
  assign fetch_address = !redirect ? decode_next
                         : follow_alternate ? after_alternate : next_pc[FETCH_ADDRESS_BITS-1:2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      decode_valid   <= 1'b0;
      decode_address <= '1;
      execute_valid  <= 1'b0;
      pc             <= '0;
      halted         <= 1'b0;
      halt_cause     <= '0;
    end else begin
      if (fetch_enable) begin
        decode_valid   <= 1'b1;
        decode_address <= fetch_address;
        execute_valid  <= decode_valid && (!redirect || follow_alternate);
      end
      if (retire) pc <= next_pc;
      if (halt_now) begin
        halted     <= 1'b1;
        halt_cause <= cause;
      end
    end

  assign running = decode_valid && !halted;

`ifndef SYNTHESIS
  // pipeline invariants
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] expected_pc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FETCH_ADDRESS_BITS-1:2] alternate_read;
  logic        checking;

  assign expected_pc = retire ? next_pc : pc;

  always_ff @(posedge clk or posedge rst)
    if (rst) checking <= 1'b0;
    else     checking <= 1'b1;

  always_ff @(posedge clk) begin
    alternate_read <= alternate_address;
    if (checking) begin
      if (fetch_enable && decode_valid && !redirect && !halt_now
          && decode_address != expected_pc[FETCH_ADDRESS_BITS-1:2])
        $fatal(1, "rv32_core: word of %h enters execute after pc %h", {decode_address, 2'b00}, pc);
      if (follow_alternate && !halt_now && alternate_read != next_pc[FETCH_ADDRESS_BITS-1:2])
        $fatal(1, "rv32_core: second port read %h for a branch to %h", {alternate_read, 2'b00}, next_pc);
      if (redirect && stall) $fatal(1, "rv32_core: refetch from an instruction that holds");
    end
  end
`endif

endmodule
