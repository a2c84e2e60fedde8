// Runs the testbench and traces the design's switching over one window only.
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vurbanax_eq_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string match = context->commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    if (match.compare(0, prefix.size(), prefix) != 0) {
        std::printf("POWER WINDOW FAIL: %s is needed\n", prefix.c_str());
        std::exit(1);
    }
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vurbanax_eq_tb>(context.get(), "urbanax_eq_tb");

    // WINDOW
    // Times are in the 1 ps precision of the build.
    const uint64_t start = static_cast<uint64_t>(std::atof(plusarg(context.get(), "window_start_ns").c_str()) * 1000.0);
    const uint64_t end = static_cast<uint64_t>(std::atof(plusarg(context.get(), "window_end_ns").c_str()) * 1000.0);
    const std::string file = plusarg(context.get(), "saif_file");

    VerilatedSaifC trace;
    bench->trace(&trace, 99);
    bool tracing = false;

    // SIMULATION
    while (!context->gotFinish()) {
        bench->eval();
        if (!tracing && context->time() >= start) {
            trace.open(file.c_str());
            tracing = true;
            std::printf("POWER WINDOW START %llu ps\n", static_cast<unsigned long long>(context->time()));
        }
        if (tracing) trace.dump(context->time());
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (tracing && next >= end) {
            context->time(end);
            trace.dump(end);
            break;
        }
        context->time(next);
    }

    if (!tracing || context->time() < end) {
        std::printf("POWER WINDOW FAIL: the run stopped at %llu ps, before the window ended\n",
                    static_cast<unsigned long long>(context->time()));
        return 1;
    }
    trace.close();
    std::printf("POWER WINDOW END %llu ps\n", static_cast<unsigned long long>(end));
    bench->final();
    return 0;
}
