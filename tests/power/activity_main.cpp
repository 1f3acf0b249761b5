#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vpower_top.h"
#include "Vpower_top__Syms.h"
#include "Vpower_top___024root.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static bool plusarg(VerilatedContext* context, const char* name, std::string& value) {
    const std::string prefix = std::string("+") + name + "=";
    const char* match = context->commandArgsPlusMatch(prefix.c_str() + 1);
    if (!match || std::string(match).rfind(prefix, 0) != 0) return false;
    value = std::string(match).substr(prefix.size());
    return true;
}

// Verilator sets no trace activity after a timed bench assignment that wakes no process (the bench's clk falling
// edge), so that change would be lost. Every signal is compared at every dump instead.
static void mark_all_active(Vpower_top* top) {
    Vpower_top___024root* const root = top->rootp;
    for (auto& flag : root->__Vm_traceActivity.m_storage) flag = 1;
    root->vlSymsp->__Vm_activity = true;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vpower_top> top{new Vpower_top{context.get(), "power_top"}};

    // SAIF WINDOW
    std::string file;
    std::string start_text;
    std::string end_text;
    const bool tracing = plusarg(context.get(), "saif_file", file);
    uint64_t start = 0;
    uint64_t end = 0;
    if (tracing) {
        if (!plusarg(context.get(), "saif_start_ns", start_text) || !plusarg(context.get(), "saif_end_ns", end_text)) {
            std::fprintf(stderr, "activity: +saif_file needs +saif_start_ns and +saif_end_ns\n");
            return 2;
        }
        // simulation time is counted in the precision of the bench (1 ps)
        const double units_per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
        start = static_cast<uint64_t>(std::atof(start_text.c_str()) * units_per_ns + 0.5);
        end = static_cast<uint64_t>(std::atof(end_text.c_str()) * units_per_ns + 0.5);
        if (end <= start) {
            std::fprintf(stderr, "activity: the SAIF window is empty\n");
            return 2;
        }
    }

    // SIMULATION LOOP
    std::unique_ptr<VerilatedSaifC> saif;
    bool closed = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (saif && !closed) {
            mark_all_active(top.get());
            saif->dump(now);
        }
        if (!top->eventsPending()) break;
        uint64_t next = top->nextTimeSlot();

        // The window edges fall between events, so the trace is opened and closed at their exact times.
        if (tracing && !saif && next >= start) {
            if (start < now) start = now;
            context->time(start);
            saif.reset(new VerilatedSaifC);
            top->trace(saif.get(), 99);
            saif->open(file.c_str());
            mark_all_active(top.get());
            saif->dump(start);
            std::printf("activity: SAIF opened at %llu ps\n", static_cast<unsigned long long>(start));
        }
        if (saif && !closed && next > end) {
            context->time(end);
            mark_all_active(top.get());
            saif->dump(end);
            saif->close();
            closed = true;
            std::printf("activity: SAIF closed at %llu ps\n", static_cast<unsigned long long>(end));
        }
        context->time(next);
    }
    if (tracing && !closed) {
        std::fprintf(stderr, "activity: the run ended before the SAIF window closed\n");
        top->final();
        return 3;
    }
    top->final();
    return 0;
}
