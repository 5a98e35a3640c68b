#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <dirent.h>
#include <fcntl.h>
#include <limits.h>
#include <memory>
#include <string>
#include <sys/wait.h>
#include <unistd.h>

#include <verilated.h>
#include <verilated_saif_c.h>

#include "Vbench.h"

static double window_start_ns = 0.0;
static double window_end_ns = 0.0;

extern "C" void power_window(double start, double stop) {
  window_start_ns = start;
  window_end_ns = stop;
}

// The descriptor that the trace writes through, found by the file's path.
static int trace_descriptor(const std::string& path) {
  char wanted[PATH_MAX];
  if (!realpath(path.c_str(), wanted)) return -1;
  DIR* folder = opendir("/proc/self/fd");
  if (!folder) return -1;
  int found = -1;
  while (dirent* entry = readdir(folder)) {
    char link[PATH_MAX];
    const std::string name = std::string("/proc/self/fd/") + entry->d_name;
    const ssize_t length = readlink(name.c_str(), link, sizeof(link) - 1);
    if (length <= 0) continue;
    link[length] = '\0';
    if (std::strcmp(link, wanted) == 0) found = std::atoi(entry->d_name);
  }
  closedir(folder);
  return found;
}

// The bench computes the window's ends in real arithmetic from a point a quarter period past
// an edge, so an end can land half a picosecond after the edge that it names.
static uint64_t to_ticks(double ns) { return static_cast<uint64_t>(std::llround(ns * 1000.0)) - 1; }

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vbench> bench{new Vbench{context.get(), "TOP"}};

  const std::string test = context->commandArgsPlusMatch("test=");
  printf("POWER test %s\n", test.empty() ? "none" : test.substr(std::string("+test=").size()).c_str());

  std::string prefix = "power";
  const std::string option = context->commandArgsPlusMatch("power_saif=");
  if (!option.empty()) prefix = option.substr(std::string("+power_saif=").size());

  // Verilator's SAIF counts from time zero and counts a toggle for every bit that is high
  // at the first dump. Two files that both start at zero, one closed at each end of the
  // window, have the same offsets, so their difference is the window alone.
  VerilatedSaifC trace;
  bench->trace(&trace, 99);
  const std::string end_file = prefix + ".end.saif";
  const std::string start_file = prefix + ".start.saif";
  trace.open(end_file.c_str());
  const int descriptor = trace_descriptor(end_file);
  if (descriptor < 0) {
    fprintf(stderr, "power window: no descriptor for %s\n", end_file.c_str());
    return 2;
  }

  bool start_written = false;
  bool end_written = false;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (!end_written) trace.dump(now);

    // START OF WINDOW
    // A child process inherits the counts so far and writes them to a file of its own. It
    // must not write through the parent's descriptor, which shares one file offset.
    if (!start_written && window_start_ns > 0.0 && now >= to_ticks(window_start_ns)) {
      fflush(stdout);
      fflush(stderr);
      const pid_t child = fork();
      if (child < 0) {
        perror("fork");
        return 2;
      }
      if (child == 0) {
        const int own = ::open(start_file.c_str(), O_CREAT | O_WRONLY | O_TRUNC, 0666);
        if (own < 0 || dup2(own, descriptor) < 0) _exit(1);
        trace.close();
        _exit(0);
      }
      int status = 0;
      waitpid(child, &status, 0);
      if (!WIFEXITED(status) || WEXITSTATUS(status) != 0) {
        fprintf(stderr, "power window: the start file was not written\n");
        return 2;
      }
      start_written = true;
      printf("POWER window_start_ps %llu\n", static_cast<unsigned long long>(now));
    }

    // END OF WINDOW
    if (start_written && !end_written && window_end_ns > 0.0 && now >= to_ticks(window_end_ns)) {
      trace.close();
      end_written = true;
      printf("POWER window_end_ps %llu\n", static_cast<unsigned long long>(now));
    }

    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  if (!end_written) trace.close();
  bench->final();
  return 0;
}
