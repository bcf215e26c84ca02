"""Reference model of Villarrica-CGRA at the array ports."""

ACC_BITS = 40
COLUMN_COUNT = 4
LANE_COUNT = 4
DPU_COUNT = 4

# opcodes
NOP, MAC, MUL, ADD, SUB, SHL, SHR, PASS = range(8)

# operand sources
SEL_ZERO = 0
SEL_IMM = 1
SEL_WEST = 2
SEL_EAST = 6
SEL_RF = 10
SEL_BANK = 14
SEL_XB = 18
SEL_OUT = 22

# register map
REG_ID = 0x0000
REG_CTRL = 0x0001
REG_STATUS = 0x0002
REG_SEQ_START = 0x0003
REG_SEQ_PC = 0x0004
REG_DPU_COUNT = 0x0005
REG_IN_COUNT = 0x0006
REG_OUT_COUNT = 0x0007
REG_SAMPLES_IN = 0x0008
REG_SAMPLES_OUT = 0x0009
REG_STEALS = 0x000A
REG_PROGRAM = 0x1000
REG_BUFFER0 = 0x2000
REG_BUFFER1 = 0x2400
REG_CONTEXT = 0x4000
ID_VALUE = 0x56434741

CTRL_START = 1 << 0
CTRL_ABORT = 1 << 1
CTRL_CLEAR = 1 << 2
CTRL_SWAP = 1 << 3
CTRL_STREAM = 1 << 4
CTRL_RUN = 1 << 5

STATUS_SEQ_BUSY = 1 << 0
STATUS_SEQ_WAIT = 1 << 1
STATUS_COLUMN_BUSY = 1 << 2
STATUS_OVERRUN = 1 << 3
STATUS_BAD_RECORD = 1 << 4


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def s16(value):
    return wrap(value, 16)


def u16(value):
    return value & 0xFFFF


def round_shift(acc, shift):
    if shift == 0:
        return acc
    return (acc + (1 << (shift - 1))) >> shift


def output_value(acc, shift):
    return sat16(round_shift(wrap(acc, ACC_BITS), shift))


def alu(op, a, b, acc, first):
    a = s16(a)
    b = s16(b)
    if op == NOP:
        result = acc
    elif op == MAC:
        result = (0 if first else acc) + a * b
    elif op == MUL:
        result = a * b
    elif op == ADD:
        result = a + b
    elif op == SUB:
        result = a - b
    elif op == SHL:
        result = a << (b & 15)
    elif op == SHR:
        result = a >> (b & 15)
    elif op == PASS:
        result = a
    else:
        raise ValueError(op)
    return wrap(result, ACC_BITS)


def group_result(op, operands, acc_before):
    """Accumulator after one group; operands is a list of (a, b), one per op."""
    acc = acc_before
    for phase, (a, b) in enumerate(operands):
        acc = alu(op, a, b, acc, phase == 0)
    return acc


class Dpu:
    def __init__(self, opa=SEL_ZERO, opb=SEL_ZERO, op=NOP, swap=0,
                 drive_e=0, drive_w=0, rf_addr=0):
        self.opa = opa
        self.opb = opb
        self.op = op
        self.swap = swap
        self.drive_e = drive_e
        self.drive_w = drive_w
        self.rf_addr = rf_addr

    def encode(self):
        return (self.opa | self.opb << 5 | self.op << 10 | self.swap << 13
                | self.drive_e << 14 | self.drive_w << 15 | self.rf_addr << 16)


class Context:
    def __init__(self, dpus=None, imm=0, shift=0, glen=0, stream=0,
                 rf_wmode=0, bank_mode=0, bank_base=0, trigger=0, xb_send=0):
        self.dpus = dpus if dpus is not None else [Dpu() for _ in range(DPU_COUNT)]
        self.imm = imm
        self.shift = shift
        self.glen = glen
        self.stream = stream
        self.rf_wmode = rf_wmode
        self.bank_mode = bank_mode
        self.bank_base = bank_base
        self.trigger = trigger
        self.xb_send = xb_send

    def copy(self, **changes):
        other = Context([Dpu(**vars(d)) for d in self.dpus], **{
            key: value for key, value in vars(self).items() if key != "dpus"})
        for key, value in changes.items():
            setattr(other, key, value)
        return other

    @property
    def length(self):
        return 1 << self.glen

    def encode(self):
        value = 0
        for index, dpu in enumerate(self.dpus):
            value |= dpu.encode() << (20 * index)
        value |= u16(self.imm) << 80
        value |= self.shift << 96
        value |= self.glen << 100
        value |= self.stream << 104
        value |= self.rf_wmode << 105
        value |= self.bank_mode << 107
        value |= self.bank_base << 109
        value |= self.trigger << 118
        value |= self.xb_send << 122
        return value

    def words(self):
        value = self.encode()
        return [(value >> (32 * w)) & 0xFFFFFFFF for w in range(4)]

    @classmethod
    def from_words(cls, words):
        value = sum(w << (32 * i) for i, w in enumerate(words))
        dpus = []
        for index in range(DPU_COUNT):
            field = value >> (20 * index)
            dpus.append(Dpu(field & 31, field >> 5 & 31, field >> 10 & 7,
                            field >> 13 & 1, field >> 14 & 1, field >> 15 & 1,
                            field >> 16 & 15))
        return cls(dpus, s16(value >> 80), value >> 96 & 15, value >> 100 & 15,
                   value >> 104 & 1, value >> 105 & 3, value >> 107 & 3,
                   value >> 109 & 511, value >> 118 & 15, value >> 122 & 1)


# sequencer records

def rec_halt():
    return [0 << 28]


def rec_wait(cycles):
    assert 0 <= cycles < 1 << 24
    return [1 << 28 | cycles]


def rec_loop(count, end):
    return [2 << 28 | end << 16 | count]


def rec_switch(mask, ids):
    second = 0
    for column, ident in enumerate(ids):
        second |= (ident & 127) << (8 * column)
    return [3 << 28 | mask, second]


def rec_rewrite(mask, context, words):
    return [4 << 28 | context << 8 | mask] + list(words)


def rec_stream(count, run, swap=0):
    return [5 << 28 | swap << 17 | run << 16 | count]


def sample(i_part, q_part):
    return u16(i_part) << 16 | u16(q_part)


def sample_parts(value):
    return s16(value >> 16), s16(value)


def word_from_outputs(outputs):
    word = 0
    for index, value in enumerate(outputs):
        word |= u16(value) << (16 * index)
    return word


class ArrayState:
    """Output registers, accumulators and memories that free-run contexts see."""

    def __init__(self):
        self.out = [[0] * DPU_COUNT for _ in range(COLUMN_COUNT)]
        self.acc = [[0] * DPU_COUNT for _ in range(COLUMN_COUNT)]
        self.acc_known = [[True] * DPU_COUNT for _ in range(COLUMN_COUNT)]
        self.bank = [[[0, 0] for _ in range(512)] for _ in range(COLUMN_COUNT)]
        self.rf = [[[0] * 16, [0] * 16] for _ in range(COLUMN_COUNT)]
        self.write_pointer = [0] * COLUMN_COUNT
        self.bank_read = [None] * COLUMN_COUNT
        self.xb_word = [0] * COLUMN_COUNT

    def load_banks(self, words, base=0):
        for column in range(COLUMN_COUNT):
            for index, word in enumerate(words):
                self.bank[column][(base + index) & 511] = [word & 0xFFFFFFFF, word >> 32]
            if words:
                self.xb_word[column] = words[-1]

    def write_samples(self, words):
        """Crossbar words taken with rf_wmode 1, two samples each, low sample first."""
        for column in range(COLUMN_COUNT):
            for word in words:
                for value in (word & 0xFFFFFFFF, word >> 32):
                    slot = self.write_pointer[column]
                    self.rf[column][0][slot] = u16(value >> 16)
                    self.rf[column][1][slot] = u16(value)
                    self.write_pointer[column] = (slot + 1) % 16
            if words:
                self.xb_word[column] = words[-1]

    def write_results(self, contexts):
        """Result writes of at least 16 groups of settled outputs fill every slot."""
        for column, context in enumerate(contexts):
            if context.rf_wmode in (2, 3):
                first = 0 if context.rf_wmode == 2 else 2
                self.rf[column][0] = [u16(self.out[column][first])] * 16
                self.rf[column][1] = [u16(self.out[column][first + 1])] * 16
                self.write_pointer[column] = None

    def lanes(self, contexts, out):
        east = [[0] * LANE_COUNT for _ in range(COLUMN_COUNT)]
        west = [[0] * LANE_COUNT for _ in range(COLUMN_COUNT)]
        for column in range(1, COLUMN_COUNT):
            for lane in range(LANE_COUNT):
                neighbour = contexts[column - 1]
                if neighbour.dpus[lane].drive_e:
                    east[column][lane] = out[column - 1][lane]
                else:
                    east[column][lane] = east[column - 1][lane]
        for column in range(COLUMN_COUNT - 2, -1, -1):
            for lane in range(LANE_COUNT):
                neighbour = contexts[column + 1]
                if neighbour.dpus[lane].drive_w:
                    west[column][lane] = out[column + 1][lane]
                else:
                    west[column][lane] = west[column + 1][lane]
        return east, west

    def operand(self, column, context, select, east, west, out, phase):
        if select == SEL_ZERO:
            return 0
        if select == SEL_IMM:
            return s16(context.imm)
        if SEL_WEST <= select < SEL_WEST + 4:
            return east[column][select - SEL_WEST]
        if SEL_EAST <= select < SEL_EAST + 4:
            return west[column][select - SEL_EAST]
        if SEL_RF <= select < SEL_RF + 4:
            port = select - SEL_RF
            if context.stream:
                raise ValueError("stream-mode register reads are modelled by the FIR and pass models")
            return s16(self.rf[column][port // 2][context.dpus[port].rf_addr])
        if SEL_BANK <= select < SEL_BANK + 4:
            index = select - SEL_BANK
            if context.bank_mode == 1:
                address = (context.bank_base + phase) & 511
            elif context.bank_mode == 3:
                address = context.bank_base
            elif self.bank_read[column] is None:
                raise ValueError("bank operand in bank mode 0 or 2 before a known read")
            else:
                # modes 0 and 2 keep the words of the last read
                word = self.bank_read[column][index // 2]
                return s16(word >> (16 * (index % 2)))
            word = self.bank[column][address][index // 2]
            return s16(word >> (16 * (index % 2)))
        if SEL_XB <= select < SEL_XB + 4:
            return s16(self.xb_word[column] >> (16 * (select - SEL_XB)))
        if SEL_OUT <= select < SEL_OUT + 4:
            return out[column][select - SEL_OUT]
        return 0

    def settle(self, contexts):
        """Run free-run contexts until the output registers stop changing."""
        out = [list(row) for row in self.out]
        acc = [list(row) for row in self.acc]
        for _ in range(12):
            east, west = self.lanes(contexts, out)
            new_out = [list(row) for row in out]
            new_acc = [list(row) for row in acc]
            for column, context in enumerate(contexts):
                for index, dpu in enumerate(context.dpus):
                    if dpu.swap:
                        raise ValueError("swap is modelled by the FIR model")
                    if dpu.op == NOP and not self.acc_known[column][index]:
                        raise ValueError("NOP after an accumulator of unknown value")
                    operands = []
                    for phase in range(context.length):
                        a = self.operand(column, context, dpu.opa, east, west, out, phase)
                        b = self.operand(column, context, dpu.opb, east, west, out, phase)
                        operands.append((a, b))
                    value = group_result(dpu.op, operands, acc[column][index])
                    new_acc[column][index] = value
                    new_out[column][index] = output_value(value, context.shift)
            if new_out == out and new_acc == acc:
                break
            out = new_out
            acc = new_acc
        else:
            raise ValueError("outputs do not settle")
        self.out = out
        self.acc = acc
        for column, context in enumerate(contexts):
            for index, dpu in enumerate(context.dpus):
                self.acc_known[column][index] = dpu.op != MAC
            if context.bank_mode == 3:
                self.bank_read[column] = list(self.bank[column][context.bank_base])
            elif context.bank_mode == 1:
                self.bank_read[column] = None
        return [word_from_outputs(row) for row in out]

    def depends_on_outputs(self, contexts):
        for context in contexts:
            for dpu in context.dpus:
                for select in (dpu.opa, dpu.opb):
                    if SEL_WEST <= select < SEL_RF or SEL_OUT <= select < SEL_OUT + 4:
                        return True
                if dpu.op == NOP:
                    return True
        return False

    def issue_cycles(self, column, context, samples=(), cycles=0):
        """Groups of one column's context, op by op, from the first op after the switch.

        A stream context issues with the write of each sample, a free-run one in each
        of `cycles` cycles. Operands come from zero, imm and the register files only.
        """
        rf = self.rf[column]
        write_pointer = self.write_pointer[column]
        if write_pointer is None:
            raise ValueError("write pointer not known")
        if context.stream and context.rf_wmode != 1:
            raise ValueError("stream issue needs sample writes")
        if not context.stream and context.rf_wmode == 1:
            raise ValueError("sample write cycles are not modelled in free-run issue")
        acc = list(self.acc[column])
        out = list(self.out[column])
        groups = []
        writes = {}
        start_pointer = write_pointer
        issued = 0
        steps = len(samples) if context.stream else cycles

        def operand(dpu, select, phase, swapped):
            if select == SEL_ZERO or select >= SEL_OUT + 4:
                return 0
            if select == SEL_IMM:
                return s16(context.imm)
            if not SEL_RF <= select < SEL_RF + 4:
                raise ValueError(f"select {select} is not modelled cycle by cycle")
            port = select - SEL_RF
            if swapped and dpu.swap and phase % 2 == 1:
                port ^= 2
            address = context.dpus[port].rf_addr
            if context.stream:
                address = (start_pointer - (phase >> 1) + address) % 16
            return s16(rf[port // 2][address])

        for step in range(steps):
            issue = not context.stream or step >= context.trigger
            if issue:
                phase = issued % context.length
                if phase == 0:
                    start_pointer = write_pointer

                # the reads of an op see the files before this cycle's write
                for index, dpu in enumerate(context.dpus):
                    a = operand(dpu, dpu.opa, phase, True)
                    b = operand(dpu, dpu.opb, phase, False)
                    acc[index] = alu(dpu.op, a, b, acc[index], phase == 0)
                if phase == context.length - 1:
                    out = [output_value(value, context.shift) for value in acc]
                    groups.append(out)
                    if context.rf_wmode in (2, 3):
                        writes[step + 7] = out
                issued += 1

            # sample write, or result write one cycle after the output registers update
            if context.stream:
                value = samples[step]
                rf[0][write_pointer] = u16(value >> 16)
                rf[1][write_pointer] = u16(value)
                write_pointer = (write_pointer + 1) % 16
            elif step in writes:
                first = 0 if context.rf_wmode == 2 else 2
                result = writes.pop(step)
                rf[0][write_pointer] = u16(result[first])
                rf[1][write_pointer] = u16(result[first + 1])
                write_pointer = (write_pointer + 1) % 16

        # the pipeline never freezes, so results still in flight are written after the last issue
        for step in sorted(writes):
            first = 0 if context.rf_wmode == 2 else 2
            rf[0][write_pointer] = u16(writes[step][first])
            rf[1][write_pointer] = u16(writes[step][first + 1])
            write_pointer = (write_pointer + 1) % 16
        self.write_pointer[column] = write_pointer
        self.acc[column] = acc
        self.out[column] = out
        self.acc_known[column] = [True] * DPU_COUNT
        return groups


# stream workloads

def fir_coefficient_words(taps):
    """Bank words at B + p for p = 0..7, as pairs of coefficient samples."""
    samples = []
    for phase in range(8):
        h_i, h_q = taps[phase >> 1]
        if phase % 2 == 0:
            c_i, c_q = h_i, h_i
        else:
            c_i, c_q = -h_q, h_q
        samples.append(sample(c_i, c_q))
    return samples


def set_read_addresses(dpus, addresses):
    # the rf_addr field of DPU d is the address of read port d, whichever DPU reads it
    for dpu, address in zip(dpus, addresses):
        dpu.rf_addr = address
    return dpus


def fir_context(column, shift, bank_base):
    dpus = [
        Dpu(SEL_RF + 2, SEL_BANK + 0, MAC, swap=1),
        Dpu(SEL_RF + 0, SEL_BANK + 1, MAC, swap=1),
        Dpu(SEL_RF + 3, SEL_BANK + 2, MAC, swap=1),
        Dpu(SEL_RF + 1, SEL_BANK + 3, MAC, swap=1),
    ]
    set_read_addresses(dpus, [14, 15, 14, 15])
    return Context(dpus, shift=shift, glen=3, stream=1, rf_wmode=1, bank_mode=1,
                   bank_base=bank_base, trigger=2 * column + 2, xb_send=1)


def fir_load_context(bank_base):
    return Context(bank_mode=2, bank_base=bank_base)


def fir_dpu_outputs(taps, history, shift):
    """Outputs of one FIR group; history[k] is x[n-k] as (i, q)."""
    c_words = [sample_parts(word) for word in fir_coefficient_words(taps)]
    acc_q = 0
    acc_i = 0
    for phase in range(8):
        tap = phase >> 1
        x_i, x_q = history[tap]
        c_i, c_q = c_words[phase]
        if phase % 2 == 0:
            a_q, a_i = x_q, x_i
        else:
            a_q, a_i = x_i, x_q
        acc_q = alu(MAC, a_q, c_q, acc_q, phase == 0)
        acc_i = alu(MAC, a_i, c_i, acc_i, phase == 0)
    return output_value(acc_i, shift), output_value(acc_q, shift)


def fir_reference(taps, inputs, shift):
    """y[n] = sum_k h[k] x[n-k] with x[n<0] = 0, per the DPU arithmetic."""
    parts = [sample_parts(value) for value in inputs]
    outputs = []
    for n in range(len(inputs)):
        history = [parts[n - k] if n - k >= 0 else (0, 0) for k in range(4)]
        y_i, y_q = fir_dpu_outputs(taps, history, shift)
        outputs.append(sample(y_i, y_q))
    return outputs


def fir_exact(taps, inputs, shift):
    """The same filter in plain complex arithmetic, to cross-check the DPU order."""
    parts = [sample_parts(value) for value in inputs]
    outputs = []
    for n in range(len(inputs)):
        total = 0
        for k in range(4):
            if n - k >= 0:
                total += complex(*taps[k]) * complex(*parts[n - k])
        y_i = output_value(int(total.real), shift)
        y_q = output_value(int(total.imag), shift)
        outputs.append(sample(y_i, y_q))
    return outputs


def fir_output_count(sample_count):
    """Outputs whose whole group of eight samples has been written."""
    count = 0
    for m in range(sample_count):
        for column in range(COLUMN_COUNT):
            last = 8 * m + 2 * column + 2 + 7
            if last <= sample_count - 1:
                count = max(count, 8 * m + 2 * column + 2)
    return count


def pass_context(trigger=2):
    """Stream context that sends every pair of input samples unchanged."""
    dpus = [
        Dpu(SEL_RF + 2, SEL_ZERO, PASS),
        Dpu(SEL_RF + 0, SEL_ZERO, PASS),
        Dpu(SEL_RF + 3, SEL_ZERO, PASS),
        Dpu(SEL_RF + 1, SEL_ZERO, PASS),
    ]
    set_read_addresses(dpus, [14, 15, 14, 15])
    return Context(dpus, glen=1, stream=1, rf_wmode=1, trigger=trigger, xb_send=1)


def pass_idle_context():
    return Context(glen=1, stream=1, rf_wmode=1)
