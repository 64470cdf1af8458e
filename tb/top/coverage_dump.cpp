// Coverage file of one run of the top-level testbench
#include "verilated.h"
#include "verilated_cov.h"

#include <string>
#include <unistd.h>

namespace {

std::string plusarg(const std::string& name) {
  const std::string& found = Verilated::threadContextp()->commandArgsPlusMatch(name.c_str());
  return found.empty() ? std::string() : found.substr(name.size() + 1);
}

}  // namespace

// The runner gives every run the same options, so the file name is made here from
// the stream, the seed and the process id to keep parallel runs apart.
extern "C" void tb_coverage_write() {
  VerilatedContext* context = Verilated::threadContextp();
  std::string folder = plusarg("coverage_dir=");
  if (folder.empty()) {
    context->coveragep()->write();
    VL_PRINTF("tb: coverage written to %s\n", context->coveragep()->defaultFilename().c_str());
    return;
  }

  std::string stream = plusarg("stream=");
  stream = stream.substr(stream.find_last_of('/') + 1);
  if (stream.size() > 7 && stream.compare(stream.size() - 7, 7, ".stream") == 0)
    stream.resize(stream.size() - 7);
  std::string seed = plusarg("seed=");
  std::string path = folder + "/" + (stream.empty() ? "run" : stream) + "-seed" + (seed.empty() ? "1" : seed) +
                     "-" + std::to_string(getpid()) + ".dat";
  context->coveragep()->write(path);
  VL_PRINTF("tb: coverage written to %s\n", path.c_str());
}
