import os

ENTRIES = 40
RSP_QUEUE = 4
CREDIT_MAX = 15
MASK32 = (1 << 32) - 1

LEGAL_OPCODES = {0x18: 0x1C, 0x19: 0x1D, 0x1C: 0x1C, 0x1D: 0x1D}
FULL_OPCODES = (0x19, 0x1D)

REQ_FIELDS = [("opcode", 7), ("txnid", 12), ("srcid", 11), ("addr", 52), ("size", 3),
              ("ns", 1), ("memattr", 4), ("qos", 4)]
DAT_FIELDS = [("txnid", 12), ("dataid", 2), ("data", 256), ("be", 32), ("parity", 32)]
RSP_FIELDS = [("tgtid", 11), ("srcid", 11), ("txnid", 12), ("dbid", 6)]
MC_REQ_FIELDS = [("opcode", 7), ("txnid", 6), ("srcid", 11), ("tgtid", 11), ("addr", 52),
                 ("size", 3), ("ns", 1), ("memattr", 4), ("qos", 4)]
MC_DAT_FIELDS = [("txnid", 6), ("data", 256), ("be", 32), ("parity", 32)]


def _port_list():
    ports = [("rst_n", 1, "in"), ("aresetn", 1, "in"), ("scan_en", 1, "in"),
             ("test_mode", 1, "in"), ("scan_in", 16, "in"), ("scan_out", 16, "out")]
    for n in (0, 1):
        ports += [(f"rxreq{n}_valid", 1, "in"), (f"rxreq{n}_ready", 1, "out")]
        ports += [(f"rxreq{n}_{name}", width, "in") for name, width in REQ_FIELDS]
    for n in (0, 1):
        ports += [(f"rxdat{n}_valid", 1, "in"), (f"rxdat{n}_ready", 1, "out")]
        ports += [(f"rxdat{n}_{name}", width, "in") for name, width in DAT_FIELDS]
    for n in (0, 1):
        ports += [(f"txrsp{n}_valid", 1, "out"), (f"txrsp{n}_ready", 1, "in")]
        ports += [(f"txrsp{n}_{name}", width, "out") for name, width in RSP_FIELDS]
    ports += [("mc_link_active", 1, "out")]
    ports += [("mc_req_valid", 1, "out"), ("mc_req_lcrdv", 1, "in")]
    ports += [(f"mc_req_{name}", width, "out") for name, width in MC_REQ_FIELDS]
    for n in (0, 1):
        ports += [(f"mc_dat{n}_valid", 1, "out"), (f"mc_dat{n}_lcrdv", 1, "in")]
        ports += [(f"mc_dat{n}_{name}", width, "out") for name, width in MC_DAT_FIELDS]
    ports += [("s_axi_awvalid", 1, "in"), ("s_axi_awready", 1, "out"), ("s_axi_awaddr", 8, "in"),
              ("s_axi_wvalid", 1, "in"), ("s_axi_wready", 1, "out"), ("s_axi_wdata", 32, "in"),
              ("s_axi_wstrb", 4, "in"), ("s_axi_bvalid", 1, "out"), ("s_axi_bready", 1, "in"),
              ("s_axi_bresp", 2, "out"), ("s_axi_arvalid", 1, "in"), ("s_axi_arready", 1, "out"),
              ("s_axi_araddr", 8, "in"), ("s_axi_rvalid", 1, "out"), ("s_axi_rready", 1, "in"),
              ("s_axi_rdata", 32, "out"), ("s_axi_rresp", 2, "out")]
    return ports


PORTS = _port_list()
WIDTH = {name: width for name, width, _ in PORTS}
INPUTS = [name for name, _, direction in PORTS if direction == "in"]
OUTPUTS = [name for name, _, direction in PORTS if direction == "out"]
SLAVE_OUTPUTS = [name for name in OUTPUTS if name.startswith("s_axi_")]

FREE, LIVE, PICKED = "free", "live", "picked"

REG_CTRL, REG_NODEID, REG_STATUS, REG_ERR, REG_REQ_COUNT, REG_BEAT_COUNT, REG_LINE_COUNT = range(7)
OKAY, SLVERR = 0, 2

ERR_BAD_REQ, ERR_BAD_BEAT, ERR_PARITY, ERR_CREDIT_OVF, ERR_BAD_RESERVE = 1, 2, 4, 8, 16

# "base", or "eco" for the revision with a writable CTRL.CREDIT_RESERVE
REVISIONS = ("base", "eco")
REVISION = os.environ.get("HN_WDB_REVISION", "base")


def parity_of(data):
    bits = 0
    for i in range(32):
        byte = (data >> (8 * i)) & 0xFF
        if bin(byte).count("1") % 2 == 0:
            bits |= 1 << i
    return bits


class Entry:
    __slots__ = ("state", "deps", "request", "taken", "written", "absent", "beats")

    def __init__(self):
        self.state = FREE
        self.deps = set()
        self.request = None
        self.taken = [False, False]
        self.written = [False, False]
        self.absent = [False, False]
        self.beats = [None, None]


class Core:
    def __init__(self, revision="base"):
        self.eco = revision == "eco"
        self.reserve = 1
        self.entries = [Entry() for _ in range(ENTRIES)]
        self.req_capture = [None, None]
        self.dat_capture = [None, None]
        self.holding = [[], []]
        self.write_reg = [None, None]
        self.rsp_queue = [[], []]
        self.pointer = 0
        self.credits = [0, 0, 0]
        self.lcrdv_seen = [0, 0, 0]
        self.egress = [None, None]
        self.flit = None
        self.flit_last = (0, {"opcode": 0, "addr": 0, "size": 0, "ns": 0, "memattr": 0, "qos": 0},
                          [(0, 0, 0), (0, 0, 0)])
        self.rsp_last = [(0, 0, 0), (0, 0, 0)]
        self.req_en = 0
        self.rel_en = 1
        self.hn_id = 0
        self.mc_id = 0
        self.err = 0
        self.req_count = 0
        self.beat_count = 0
        self.line_count = 0
        self.req_ready = [0, 0]
        self.favour = 0
        self.dat_ready = 0
        self.ports_off = True

    def live_count(self):
        return sum(entry.state == LIVE for entry in self.entries)

    def free_list(self):
        return [i for i, entry in enumerate(self.entries) if entry.state == FREE]

    def read_register(self, word):
        if word == REG_CTRL:
            return self.req_en | (self.rel_en << 1) | (self.reserve << 4)
        if word == REG_NODEID:
            return self.hn_id | (self.mc_id << 16)
        if word == REG_STATUS:
            return (self.live_count() | (self.credits[0] << 8) | (self.credits[1] << 16)
                    | (self.credits[2] << 24))
        if word == REG_ERR:
            return self.err
        if word == REG_REQ_COUNT:
            return self.req_count
        if word == REG_BEAT_COUNT:
            return self.beat_count
        if word == REG_LINE_COUNT:
            return self.line_count
        return 0

    def pickable(self, index):
        entry = self.entries[index]
        return (entry.state == LIVE and all(entry.written) and not entry.deps
                and self.rel_en == 1 and self.credits[0] >= 1
                and min(self.credits[1:]) >= self.reserve)

    def choose_pick(self):
        for offset in range(ENTRIES):
            index = (self.pointer + offset) % ENTRIES
            if self.pickable(index):
                return index
        return None


def request_legal(request):
    opcode, size = request["opcode"], request["size"]
    if opcode not in LEGAL_OPCODES or size > 6:
        return False
    return not (opcode in FULL_OPCODES and size != 6)


def beat_parity_bad(beat):
    return parity_of(beat["data"]) != beat["parity"]


# outputs() gives the outputs of trace row n, the values that clk edge n
# samples, and step() then takes the inputs of row n through edge n. Both
# take the inputs of row n, because aresetn masks bvalid and rvalid in the
# same row. None stands for an output that the specification leaves open:
# anything before the first reset has acted, and the held payloads while a
# reset is active.
class HnWdb:
    def __init__(self, aclk_phase=0, revision=None):
        self.revision = revision or REVISION
        if self.revision not in REVISIONS:
            raise ValueError(f"unknown revision {self.revision}; known: {' '.join(REVISIONS)}")
        self.aclk_phase = aclk_phase
        self.cycle = 0
        self.core = Core(self.revision)
        self.core_known = False
        self.sync = [None, None, None]
        self.strobe = None
        self.slave_known = False
        self.slave_off = True
        self.slave_sync = [None, None]
        self.awready = 0
        self.bvalid = 0
        self.bresp = OKAY
        self.arready = 0
        self.rvalid = 0
        self.rdata = 0
        self.rresp = OKAY

    # outputs of the current cycle

    def outputs(self, inputs):
        out = {name: None for name in OUTPUTS}
        out["scan_out"] = 0
        if self.core_known:
            self._core_outputs(out)
        if self.slave_known:
            out["s_axi_awready"] = self.awready
            out["s_axi_wready"] = self.awready
            out["s_axi_bvalid"] = self.bvalid
            out["s_axi_arready"] = self.arready
            out["s_axi_rvalid"] = self.rvalid
            if not self.slave_off:
                out["s_axi_bresp"] = self.bresp
                out["s_axi_rdata"] = self.rdata
                out["s_axi_rresp"] = self.rresp
        if not inputs["aresetn"]:
            out["s_axi_bvalid"] = 0
            out["s_axi_rvalid"] = 0
        return out

    def _core_outputs(self, out):
        core = self.core
        off = core.ports_off
        out["mc_link_active"] = int(not off)
        for n in (0, 1):
            out[f"rxreq{n}_ready"] = core.req_ready[n]
            out[f"rxdat{n}_ready"] = core.dat_ready
            queue = core.rsp_queue[n]
            valid = int(bool(queue) and not off)
            out[f"txrsp{n}_valid"] = valid
            out[f"txrsp{n}_srcid"] = core.hn_id
            if off:
                continue
            tgtid, txnid, dbid = queue[0] if valid else core.rsp_last[n]
            out[f"txrsp{n}_tgtid"] = tgtid
            out[f"txrsp{n}_txnid"] = txnid
            out[f"txrsp{n}_dbid"] = dbid
        valid = int(core.flit is not None and not off)
        out["mc_req_valid"] = valid
        out["mc_dat0_valid"] = valid
        out["mc_dat1_valid"] = valid
        out["mc_req_srcid"] = core.hn_id
        out["mc_req_tgtid"] = core.mc_id
        if off:
            return
        index, request, beats = core.flit if valid else core.flit_last
        out["mc_req_opcode"] = request["opcode"]
        out["mc_req_txnid"] = index
        for name in ("addr", "size", "ns", "memattr", "qos"):
            out[f"mc_req_{name}"] = request[name]
        for beat in (0, 1):
            data, enables, parity = beats[beat]
            out[f"mc_dat{beat}_txnid"] = index
            out[f"mc_dat{beat}_data"] = data
            out[f"mc_dat{beat}_be"] = enables
            out[f"mc_dat{beat}_parity"] = parity

    # one rising edge of clk

    def step(self, inputs):
        out = self.outputs(inputs)
        handshake = {name: (value or 0) for name, value in out.items()}
        test_mode = inputs["test_mode"]
        rst_n = inputs["rst_n"]

        if test_mode:
            early = main = not rst_n
        else:
            early = self.sync[1] != 1
            main = self.sync[2] != 1

        # the slave holds its address readies from edge e to f + 2, and in
        # test mode, where the core is reset directly, from e to f
        if test_mode:
            core_window = not rst_n or self.sync[0] != 1
        else:
            core_window = not rst_n or any(sample != 1 for sample in self.sync)

        strobe = None
        aclk_edge = self.cycle % 2 == self.aclk_phase
        if aclk_edge:
            strobe = self._slave_edge(inputs, core_window)

        if main:
            self._core_reset()
            if test_mode or self.sync[2] == 0:
                self.core_known = True
        else:
            self._core_edge(inputs, handshake)
        self.core.ports_off = bool(early)
        if early:
            self.core.req_ready = [0, 0]
            self.core.dat_ready = 0

        self.strobe = strobe
        self.sync = [rst_n, self.sync[0], self.sync[1]]
        self.cycle += 1

    # register slave, at rising edges of aclk

    def _slave_edge(self, inputs, core_window):
        if inputs["test_mode"]:
            slave_reset = not inputs["aresetn"]
            known = True
        else:
            slave_reset = self.slave_sync[1] != 1
            known = self.slave_sync[1] == 0
        strobe = None

        if self.awready:
            if inputs["s_axi_awvalid"] and inputs["s_axi_wvalid"]:
                address = inputs["s_axi_awaddr"]
                strobe = (address >> 2, inputs["s_axi_wdata"], inputs["s_axi_wstrb"])
                self.bvalid = 1
                self.bresp = OKAY if (address >> 2) <= REG_LINE_COUNT else SLVERR
            self.awready = 0
        elif self.bvalid:
            if inputs["s_axi_bready"]:
                self.bvalid = 0
        elif inputs["s_axi_awvalid"] and inputs["s_axi_wvalid"] and not core_window:
            self.awready = 1

        if self.arready:
            if inputs["s_axi_arvalid"]:
                word = inputs["s_axi_araddr"] >> 2
                self.rvalid = 1
                self.rdata = self.core.read_register(word)
                self.rresp = OKAY if word <= REG_LINE_COUNT else SLVERR
            self.arready = 0
        elif self.rvalid:
            if inputs["s_axi_rready"]:
                self.rvalid = 0
        elif inputs["s_axi_arvalid"] and not core_window:
            self.arready = 1

        # a response pending at an edge that samples aresetn low is dropped,
        # also one that a transfer at that edge would raise
        if not inputs["aresetn"]:
            self.bvalid = self.rvalid = 0

        self.slave_off = bool(slave_reset)
        if slave_reset:
            self.awready = self.arready = 0
            self.bvalid = self.rvalid = 0
            self.bresp = self.rdata = self.rresp = 0
            if known:
                self.slave_known = True
        self.slave_sync = [inputs["aresetn"], self.slave_sync[0]]
        return strobe

    # core, at rising edges of clk

    def _core_reset(self):
        core = self.core = Core(self.revision)
        core.req_ready = [0, 0]
        core.dat_ready = 1

    def _core_edge(self, inputs, out):
        core = self.core
        entries = core.entries
        bad_req = bad_beat = bad_parity = overflow = bad_reserve = False

        new_req = [None, None]
        new_dat = [None, None]
        for n in (0, 1):
            if inputs[f"rxreq{n}_valid"] and out[f"rxreq{n}_ready"]:
                new_req[n] = {name: inputs[f"rxreq{n}_{name}"] for name, _ in REQ_FIELDS}
            if inputs[f"rxdat{n}_valid"] and out[f"rxdat{n}_ready"]:
                new_dat[n] = {name: inputs[f"rxdat{n}_{name}"] for name, _ in DAT_FIELDS}
        rsp_taken = [out[f"txrsp{n}_valid"] and inputs[f"txrsp{n}_ready"] for n in (0, 1)]

        pick = core.choose_pick()

        # request check and allocation (R1)
        free = core.free_list()
        set_aside = (free[0], free[-1]) if free else (None, None)
        allocations = []
        for n in (0, 1):
            request = core.req_capture[n]
            if request is None:
                continue
            if not request_legal(request):
                bad_req = True
                continue
            index = set_aside[n]
            if index is None or any(index == other for other, _, _, _ in allocations):
                raise AssertionError(f"cycle {self.cycle}: no entry set aside for REQ port {n}")
            line = request["addr"] >> 6
            deps = {j for j, entry in enumerate(entries)
                    if entry.state == LIVE and j != pick and entry.request["addr"] >> 6 == line}
            deps |= {other for other, _, older, _ in allocations if older["addr"] >> 6 == line}
            allocations.append((index, n, request, deps))

        # beat check (D1)
        for n in (0, 1):
            beat = core.dat_capture[n]
            if beat is None:
                continue
            if beat_parity_bad(beat):
                bad_parity = True
            txnid, dataid = beat["txnid"], beat["dataid"]
            index, half = txnid & 0x3F, dataid >> 1
            legal = txnid < ENTRIES and dataid in (0, 2)
            if legal:
                entry = entries[index]
                legal = (entry.state == LIVE and not entry.absent[half] and not entry.taken[half])
            if n == 1 and core.dat_capture[0] is not None:
                other = core.dat_capture[0]
                if other["txnid"] == txnid and other["dataid"] == dataid:
                    legal = False
            if legal:
                entries[index].taken[half] = True
                core.holding[half].append((index, beat["data"], beat["be"], beat["parity"]))
            else:
                bad_beat = True

        # bank group writes (D2)
        beats_written = 0
        for group in (0, 1):
            held = core.write_reg[group]
            if held is not None:
                index, data, enables, parity = held
                entries[index].written[group] = True
                entries[index].beats[group] = (data, enables, parity)
                beats_written += 1
            core.write_reg[group] = core.holding[group].pop(0) if core.holding[group] else None

        # entries picked last cycle are free again from the next
        for entry in entries:
            if entry.state == PICKED:
                entry.state = FREE

        # pick (P0)
        if pick is not None:
            entry = entries[pick]
            request = dict(entry.request, opcode=LEGAL_OPCODES[entry.request["opcode"]])
            snapshot = (pick, request, list(entry.beats))
            entry.state = PICKED
            for other in entries:
                other.deps.discard(pick)
            core.pointer = (pick + 1) % ENTRIES
        else:
            snapshot = None

        for index, n, request, deps in allocations:
            entry = entries[index]
            entry.state = LIVE
            entry.deps = deps
            entry.request = dict(request)
            entry.taken = [False, False]
            entry.written = [False, False]
            entry.absent = [False, False]
            entry.beats = [None, None]
            if request["size"] < 6:
                missing = 0 if (request["addr"] >> 5) & 1 else 1
                entry.absent[missing] = True
                entry.taken[missing] = True
                entry.written[missing] = True
                entry.beats[missing] = (0, 0, 0xFFFFFFFF)

        # credits
        lcrdv = [inputs["mc_req_lcrdv"], inputs["mc_dat0_lcrdv"], inputs["mc_dat1_lcrdv"]]
        for link in range(3):
            count = core.credits[link] - (1 if pick is not None else 0) + core.lcrdv_seen[link]
            if count > CREDIT_MAX:
                count = CREDIT_MAX
                overflow = True
            core.credits[link] = count
        core.lcrdv_seen = lcrdv

        # egress (P1 to P3)
        if core.flit is not None and not core.ports_off:
            core.flit_last = core.flit
        core.flit = core.egress[1]
        core.egress = [snapshot, core.egress[0]]

        # DBIDResp queues
        for n in (0, 1):
            if rsp_taken[n]:
                core.rsp_last[n] = core.rsp_queue[n].pop(0)
        for index, n, request, _ in allocations:
            core.rsp_queue[n].append((request["srcid"], request["txnid"], index))
            if len(core.rsp_queue[n]) > RSP_QUEUE:
                raise AssertionError(f"cycle {self.cycle}: RSP queue {n} overflows")

        # registers
        clear = False
        w1c = 0
        if self.strobe is not None:
            word, data, strobe_bytes = self.strobe
            if word == REG_CTRL:
                if strobe_bytes & 1:
                    core.req_en = data & 1
                    core.rel_en = (data >> 1) & 1
                    if core.eco:
                        reserve = (data >> 4) & 3
                        if reserve:
                            core.reserve = reserve
                        else:
                            bad_reserve = True
                if strobe_bytes & 2 and (data >> 8) & 1:
                    clear = True
            elif word == REG_NODEID:
                value = core.hn_id | (core.mc_id << 16)
                for byte in range(4):
                    if strobe_bytes >> byte & 1:
                        mask = 0xFF << (8 * byte)
                        value = (value & ~mask) | (data & mask)
                core.hn_id = value & 0x7FF
                core.mc_id = (value >> 16) & 0x7FF
            elif word == REG_ERR and strobe_bytes & 1:
                w1c = data & (0x1F if core.eco else 0xF)
        events = (ERR_BAD_REQ * bad_req | ERR_BAD_BEAT * bad_beat | ERR_PARITY * bad_parity
                  | ERR_CREDIT_OVF * overflow | ERR_BAD_RESERVE * bad_reserve)
        core.err = (core.err & ~w1c) | events
        counts = (len(allocations), beats_written, 1 if pick is not None else 0)
        if clear:
            core.req_count, core.beat_count, core.line_count = counts
        else:
            core.req_count = (core.req_count + counts[0]) & MASK32
            core.beat_count = (core.beat_count + counts[1]) & MASK32
            core.line_count = (core.line_count + counts[2]) & MASK32

        core.req_capture = new_req
        core.dat_capture = new_dat

        # favour at the last spare entry
        holder, other = core.favour, 1 - core.favour
        idle = not inputs[f"rxreq{holder}_valid"] and inputs[f"rxreq{other}_valid"]
        if new_req[holder] is not None or idle:
            core.favour = other

        # port readies for the next cycle
        pending = sum(request is not None for request in new_req)
        spare = len(core.free_list()) - pending
        room = [core.req_en == 1
                and len(core.rsp_queue[n]) + (new_req[n] is not None) + 1 <= RSP_QUEUE
                for n in (0, 1)]
        for n in (0, 1):
            last = spare == 1 and (core.favour == n or not room[1 - n])
            core.req_ready[n] = int(room[n] and (spare >= 2 or last))
        core.dat_ready = int(len(core.holding[0]) <= 1 and len(core.holding[1]) <= 1)
