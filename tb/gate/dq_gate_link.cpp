// Gate-level dq_quant stepped from the bench, with its activity dump
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "Vgate.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

namespace {

// The netlist shares the bench's context. With a context of its own, each
// evaluation would leave the thread on that context, whose time never moves, and
// the bench's delays would wait forever.
struct GateModel {
    VerilatedContext* context;
    std::unique_ptr<Vgate> model;
    std::unique_ptr<VerilatedVcdC> dump;
    std::string file;
    int64_t start_ps = -1;
    int64_t end_ps = -1;
    int64_t last_ps = 0;
    bool dumping = false;
    bool done = false;

    GateModel() : context(Verilated::threadContextp()) {
        context->traceEverOn(true);
        context->randReset(2);
        model.reset(new Vgate{context, "dq_quant"});
    }

    // Values settle over several steps of one time, so the dump takes the state
    // of a time only once the bench has moved past it.
    void advance(int64_t now_ps) {
        if (start_ps < 0 || done || now_ps <= last_ps) return;
        if (!dumping && now_ps > start_ps && last_ps <= start_ps) {
            dump.reset(new VerilatedVcdC);
            model->trace(dump.get(), 99);
            dump->open(file.c_str());
            dump->dump(static_cast<uint64_t>(start_ps));
            dumping = true;
        } else if (dumping && last_ps > start_ps && last_ps <= end_ps) {
            dump->dump(static_cast<uint64_t>(last_ps));
        }
        if (dumping && now_ps > end_ps) {
            if (last_ps < end_ps) dump->dump(static_cast<uint64_t>(end_ps));
            dump->close();
            dumping = false;
            done = true;
        }
    }
};

GateModel& gate() {
    static GateModel instance;
    return instance;
}

}  // namespace

extern "C" void dq_gate_open(const char* file, long long start_ps, long long end_ps) {
    GateModel& model = gate();
    model.file = file;
    model.start_ps = start_ps;
    model.end_ps = end_ps;
}

extern "C" void dq_gate_close() {
    GateModel& model = gate();
    if (model.dumping) {
        std::printf("dq_gate: FAIL, the run ended inside the dump window\n");
        model.dump->close();
        model.dumping = false;
    }

    // The model goes before the bench's context does, or its destructor fails.
    model.model->final();
    model.model.reset();
}

extern "C" void dq_gate_step(long long time_ps, unsigned long long control, unsigned long long coef_valid,
                             unsigned long long coef_data, unsigned long long coef_first,
                             unsigned long long coef_size, unsigned long long coef_comp, unsigned long long coef_qp,
                             unsigned long long coef_last, unsigned long long coef_ctx, unsigned long long ctx,
                             unsigned long long ctx_data, unsigned long long cfg, unsigned long long cfg_wdata,
                             unsigned long long scan_in, unsigned long long* coef_ready, unsigned long long* lvl,
                             unsigned long long* lvl_data, unsigned long long* cfg_out,
                             unsigned long long* scan_out) {
    GateModel& gate_model = gate();
    gate_model.advance(time_ps);
    gate_model.last_ps = time_ps;

    Vgate* top = gate_model.model.get();
    top->clk_core = control & 1;
    top->clk_cfg = (control >> 1) & 1;
    top->rst_core_n = (control >> 2) & 1;
    top->rst_cfg_n = (control >> 3) & 1;
    top->scan_en = (control >> 4) & 1;
    top->coef_valid = coef_valid;
    top->coef_data = coef_data;
    top->coef_first = coef_first;
    top->coef_size = coef_size;
    top->coef_comp = coef_comp;
    top->coef_qp = coef_qp;
    top->coef_last = coef_last;
    top->coef_ctx = coef_ctx;
    top->ctx_valid = ctx & 1;
    top->ctx_buf = (ctx >> 1) & 1;
    top->ctx_last = (ctx >> 2) & 1;
    top->ctx_data = ctx_data;
    top->cfg_req = cfg & 1;
    top->cfg_we = (cfg >> 1) & 1;
    top->cfg_addr = (cfg >> 2) & 0xffff;
    top->cfg_wdata = cfg_wdata;
    top->scan_in = scan_in;
    top->eval();

    *coef_ready = top->coef_ready;
    *lvl = top->lvl_valid | (static_cast<unsigned long long>(top->lvl_first) << 4)
           | (static_cast<unsigned long long>(top->lvl_last) << 8);
    *lvl_data = top->lvl_data;
    *cfg_out = top->ctx_ready | (static_cast<unsigned long long>(top->cfg_ack) << 1)
               | (static_cast<unsigned long long>(top->cfg_rdata) << 2);
    *scan_out = top->scan_out;
}
