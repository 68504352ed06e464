// -----------------------------------------------------------------------------
// ir_solve.cpp : static drop of one supply net's resistor network
// -----------------------------------------------------------------------------

#include <Eigen/Sparse>
#include <Eigen/SparseCholesky>

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <numeric>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

// Long via arrays are cut into pieces of at most this length (dbu), each with
// a node at both ends, so that a rail's current enters it where it is drawn.
const long kChunk = 216;
const long kBucket = 2000;
const double kLinkOhm = 1e-3;

struct Layer {
  std::string name;
  double resistance = 0.0;
};

struct Cut {
  int bottom = -1;
  int top = -1;
  double resistance = 0.0;
};

struct Wire {
  int layer;
  long x0, y0, x1, y1;
  bool horizontal() const { return x1 - x0 >= y1 - y0; }
  long axial(long x, long y) const { return horizontal() ? x : y; }
  long width() const { return horizontal() ? y1 - y0 : x1 - x0; }
  bool contains(long x, long y) const { return x >= x0 && x <= x1 && y >= y0 && y <= y1; }
};

struct Node {
  int layer;
  long x, y;
  double current = 0.0;
  bool source = false;
};

struct Tap {
  int wire;
  long axial;
  int node;
};

struct Edge {
  int a, b;
  double conductance;
  int via;  // index into vias, or -1 for a wire segment or a link
  int wire;
};

struct Via {
  int cut;
  long x, y;
  int cuts;
  double current = 0.0;
};

struct Load {
  std::string name;
  std::vector<int> nodes;
};

class Finder {
 public:
  explicit Finder(size_t size) : parent_(size) { std::iota(parent_.begin(), parent_.end(), 0); }
  void grow(size_t size) {
    size_t old = parent_.size();
    parent_.resize(size);
    for (size_t i = old; i < size; ++i) parent_[i] = static_cast<int>(i);
  }
  int find(int i) {
    while (parent_[i] != i) {
      parent_[i] = parent_[parent_[i]];
      i = parent_[i];
    }
    return i;
  }
  void join(int a, int b) { parent_[find(a)] = find(b); }

 private:
  std::vector<int> parent_;
};

class Network {
 public:
  std::vector<Layer> layers;
  std::map<std::string, int> layer_index;
  std::vector<Cut> cuts;
  std::map<std::string, int> cut_index;
  std::vector<Wire> wires;
  std::vector<Node> nodes;
  std::vector<Tap> taps;
  std::vector<Edge> edges;
  std::vector<Via> vias;
  std::vector<Load> loads;
  std::vector<std::string> errors;

  void index_wires() {
    for (size_t i = 0; i < wires.size(); ++i) {
      const Wire& w = wires[i];
      for (long bx = w.x0 / kBucket; bx <= w.x1 / kBucket; ++bx)
        for (long by = w.y0 / kBucket; by <= w.y1 / kBucket; ++by)
          buckets_[bucket_key(w.layer, bx, by)].push_back(static_cast<int>(i));
    }
  }

  // Node at a point of a layer, tapped onto every wire of the layer under it
  int attach(int layer, long x, long y, bool* on_wire) {
    uint64_t key = point_key(layer, x, y);
    auto found = point_nodes_.find(key);
    if (found != point_nodes_.end()) {
      if (on_wire) *on_wire = true;
      return found->second;
    }
    int node = static_cast<int>(nodes.size());
    nodes.push_back({layer, x, y});
    point_nodes_[key] = node;
    bool tapped = false;
    auto bucket = buckets_.find(bucket_key(layer, x / kBucket, y / kBucket));
    if (bucket != buckets_.end()) {
      for (int w : bucket->second) {
        if (wires[w].contains(x, y)) {
          taps.push_back({w, wires[w].axial(x, y), node});
          tapped = true;
        }
      }
    }
    if (on_wire) *on_wire = tapped;
    return node;
  }

  // Same-layer wires that touch are joined at the middle of their overlap
  void join_overlaps() {
    for (auto& [key, members] : buckets_) {
      long bx = static_cast<long>((key >> 20) & 0xFFFFF);
      long by = static_cast<long>(key & 0xFFFFF);
      for (size_t i = 0; i < members.size(); ++i) {
        for (size_t j = i + 1; j < members.size(); ++j) {
          const Wire& a = wires[members[i]];
          const Wire& b = wires[members[j]];
          long x0 = std::max(a.x0, b.x0), x1 = std::min(a.x1, b.x1);
          long y0 = std::max(a.y0, b.y0), y1 = std::min(a.y1, b.y1);
          if (x0 > x1 || y0 > y1) continue;
          if (x0 / kBucket != bx || y0 / kBucket != by) continue;
          attach(a.layer, (x0 + x1) / 2, (y0 + y1) / 2, nullptr);
        }
      }
    }
  }

  void add_via(int cut, long x0, long y0, long x1, long y1, int rows, int cols) {
    bool along_x = x1 - x0 >= y1 - y0;
    long length = along_x ? x1 - x0 : y1 - y0;
    int count = along_x ? cols : rows;
    int across = along_x ? rows : cols;
    int pieces = static_cast<int>(std::min<long>(count, std::max<long>(1, (length + kChunk - 1) / kChunk)));
    int via = static_cast<int>(vias.size());
    vias.push_back({cut, (x0 + x1) / 2, (y0 + y1) / 2, rows * cols});
    for (int k = 0; k < pieces; ++k) {
      int first = k * count / pieces;
      int last = (k + 1) * count / pieces;
      double middle = (first + last) / (2.0 * count);
      long x = along_x ? x0 + std::lround(middle * length) : (x0 + x1) / 2;
      long y = along_x ? (y0 + y1) / 2 : y0 + std::lround(middle * length);
      int number = (last - first) * across;
      int bottom = attach(cuts[cut].bottom, x, y, nullptr);
      int top = attach(cuts[cut].top, x, y, nullptr);
      edges.push_back({bottom, top, number / cuts[cut].resistance, via, -1});
    }
  }

  void build_wire_edges(Finder& merge) {
    std::sort(taps.begin(), taps.end(), [](const Tap& a, const Tap& b) {
      return a.wire != b.wire ? a.wire < b.wire : a.axial < b.axial;
    });
    for (size_t i = 1; i < taps.size(); ++i) {
      const Tap& a = taps[i - 1];
      const Tap& b = taps[i];
      if (a.wire != b.wire || a.node == b.node) continue;
      if (a.axial == b.axial) {
        merge.join(a.node, b.node);
        continue;
      }
      const Wire& w = wires[a.wire];
      double resistance = layers[w.layer].resistance * (b.axial - a.axial) / w.width();
      edges.push_back({a.node, b.node, 1.0 / resistance, -1, a.wire});
    }
  }

 private:
  static uint64_t bucket_key(int layer, long bx, long by) {
    return (static_cast<uint64_t>(layer) << 40) | (static_cast<uint64_t>(bx) << 20) | static_cast<uint64_t>(by);
  }
  static uint64_t point_key(int layer, long x, long y) {
    return (static_cast<uint64_t>(layer) << 56) | (static_cast<uint64_t>(x) << 28) | static_cast<uint64_t>(y);
  }
  std::unordered_map<uint64_t, std::vector<int>> buckets_;
  std::unordered_map<uint64_t, int> point_nodes_;
};

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 3) {
    std::cerr << "usage: ir_solve NETWORK OUT_PREFIX\n";
    return 2;
  }
  auto start = std::chrono::steady_clock::now();
  std::ifstream input(argv[1]);
  if (!input) {
    std::cerr << "ir_solve: " << argv[1] << " cannot be read\n";
    return 2;
  }
  const std::string prefix = argv[2];
  Network net;
  double dbu = 1000.0;

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  struct Pending {
    std::string kind;
    std::vector<std::string> words;
  };
  std::vector<Pending> later;
  std::string line;
  long line_number = 0;
  while (std::getline(input, line)) {
    ++line_number;
    std::istringstream words(line);
    std::string kind;
    if (!(words >> kind) || kind[0] == '#') continue;
    if (kind == "dbu") {
      words >> dbu;
    } else if (kind == "layer") {
      Layer layer;
      words >> layer.name >> layer.resistance;
      net.layer_index[layer.name] = static_cast<int>(net.layers.size());
      net.layers.push_back(layer);
    } else if (kind == "cut") {
      std::string name, bottom, top;
      Cut cut;
      words >> name >> bottom >> top >> cut.resistance;
      if (!net.layer_index.count(bottom) || !net.layer_index.count(top)) {
        std::cerr << "ir_solve: line " << line_number << ": cut " << name << " between unknown layers\n";
        return 2;
      }
      cut.bottom = net.layer_index[bottom];
      cut.top = net.layer_index[top];
      net.cut_index[name] = static_cast<int>(net.cuts.size());
      net.cuts.push_back(cut);
    } else if (kind == "wire") {
      std::string layer;
      Wire wire;
      words >> layer >> wire.x0 >> wire.y0 >> wire.x1 >> wire.y1;
      if (!words || !net.layer_index.count(layer)) {
        std::cerr << "ir_solve: line " << line_number << " is not a wire: " << line << "\n";
        return 2;
      }
      wire.layer = net.layer_index[layer];
      net.wires.push_back(wire);
    } else if (kind == "via" || kind == "source" || kind == "load" || kind == "tap" || kind == "star" ||
               kind == "link") {
      Pending pending{kind, {}};
      std::string word;
      while (words >> word) pending.words.push_back(word);
      later.push_back(pending);
    } else {
      std::cerr << "ir_solve: line " << line_number << " has an unknown record: " << line << "\n";
      return 2;
    }
  }

  for (const Wire& wire : net.wires) {
    if (net.layers[wire.layer].resistance <= 0.0) {
      std::cerr << "ir_solve: layer " << net.layers[wire.layer].name << " carries wires but has no resistance\n";
      return 2;
    }
  }
  for (const auto& [name, index] : net.cut_index) {
    if (net.cuts[index].resistance <= 0.0) {
      bool used = false;
      for (const Pending& p : later) used = used || (p.kind == "via" && p.words[0] == name);
      if (used) {
        std::cerr << "ir_solve: cut layer " << name << " carries vias but has no resistance\n";
        return 2;
      }
    }
  }

  // ---------------------------------------------------------------------------
  // Nodes
  // ---------------------------------------------------------------------------
  net.index_wires();
  net.join_overlaps();

  auto layer_of = [&](const std::string& name) {
    auto found = net.layer_index.find(name);
    if (found == net.layer_index.end()) {
      std::cerr << "ir_solve: unknown layer " << name << "\n";
      std::exit(2);
    }
    return found->second;
  };
  std::vector<std::pair<int, int>> links;  // star node, grid node
  std::map<long, int> load_ids;
  int sources = 0;
  long off_grid = 0;
  double total_current = 0.0;
  for (const Pending& p : later) {
    const auto& w = p.words;
    if (p.kind == "via") {
      auto found = net.cut_index.find(w[0]);
      if (found == net.cut_index.end()) {
        std::cerr << "ir_solve: unknown cut layer " << w[0] << "\n";
        return 2;
      }
      net.add_via(found->second, std::stol(w[1]), std::stol(w[2]), std::stol(w[3]), std::stol(w[4]),
                  std::stoi(w[5]), std::stoi(w[6]));
    } else if (p.kind == "source") {
      bool on_wire = false;
      int node = net.attach(layer_of(w[0]), std::stol(w[1]), std::stol(w[2]), &on_wire);
      if (!on_wire) {
        net.errors.push_back("source at (" + w[1] + ", " + w[2] + ") on " + w[0] + " touches no wire");
        continue;
      }
      net.nodes[node].source = true;
      ++sources;
    } else if (p.kind == "load") {
      load_ids[std::stol(w[0])] = static_cast<int>(net.loads.size());
      net.loads.push_back({w[1], {}});
    } else {
      auto id = load_ids.find(std::stol(w[0]));
      if (id == load_ids.end()) {
        std::cerr << "ir_solve: " << p.kind << " of undeclared load " << w[0] << "\n";
        return 2;
      }
      Load& load = net.loads[id->second];
      if (p.kind == "star") {
        int node = static_cast<int>(net.nodes.size());
        net.nodes.push_back({-1, std::stol(w[2]), std::stol(w[3]), std::stod(w[1])});
        total_current += std::stod(w[1]);
        load.nodes.push_back(node);
      } else {
        bool on_wire = false;
        int node = net.attach(layer_of(w[1]), std::stol(w[2]), std::stol(w[3]), &on_wire);
        if (!on_wire) {
          ++off_grid;
          if (off_grid <= 5)
            net.errors.push_back(load.name + " at (" + w[2] + ", " + w[3] + ") on " + w[1] + " touches no wire");
          continue;
        }
        if (p.kind == "tap") {
          double amps = std::stod(w[4]);
          net.nodes[node].current += amps;
          total_current += amps;
          load.nodes.push_back(node);
        } else {
          if (load.nodes.empty()) {
            std::cerr << "ir_solve: link of load " << load.name << " before its star\n";
            return 2;
          }
          links.push_back({load.nodes.front(), node});
        }
      }
    }
  }
  if (off_grid > 5) net.errors.push_back(std::to_string(off_grid) + " load points in all touch no wire");
  if (sources == 0) net.errors.push_back("no source touches a wire");
  for (auto [star, node] : links) net.edges.push_back({star, node, 1.0 / kLinkOhm, -1, -1});

  Finder merge(net.nodes.size());
  net.build_wire_edges(merge);
  double build_seconds = seconds_since(start);

  // ---------------------------------------------------------------------------
  // Matrix
  // ---------------------------------------------------------------------------
  // Nodes joined at zero length become one, then every part of the network
  // without a source is set aside; a part that draws current is an error.
  const int count = static_cast<int>(net.nodes.size());
  std::vector<int> root(count);
  for (int i = 0; i < count; ++i) root[i] = merge.find(i);
  std::vector<double> current(count, 0.0);
  std::vector<char> fixed(count, 0);
  for (int i = 0; i < count; ++i) {
    current[root[i]] += net.nodes[i].current;
    if (net.nodes[i].source) fixed[root[i]] = 1;
  }
  Finder part(count);
  for (const Edge& e : net.edges) part.join(root[e.a], root[e.b]);
  std::vector<char> supplied(count, 0);
  for (int i = 0; i < count; ++i)
    if (fixed[i]) supplied[part.find(i)] = 1;
  double floating_current = 0.0;
  long floating_nodes = 0;
  std::vector<int> column(count, -1);
  int unknowns = 0;
  for (int i = 0; i < count; ++i) {
    if (root[i] != i) continue;
    if (!supplied[part.find(i)]) {
      floating_current += current[i];
      ++floating_nodes;
      continue;
    }
    if (!fixed[i]) column[i] = unknowns++;
  }
  if (floating_current > 0.0) {
    char text[160];
    std::snprintf(text, sizeof text, "%.6g A is drawn from parts of the grid that no source reaches (%ld nodes)",
                  floating_current, floating_nodes);
    net.errors.push_back(text);
  }

  std::vector<Eigen::Triplet<double>> entries;
  entries.reserve(net.edges.size() * 3);
  for (const Edge& e : net.edges) {
    int a = column[root[e.a]], b = column[root[e.b]];
    if (root[e.a] == root[e.b]) continue;
    if (a >= 0) entries.emplace_back(a, a, e.conductance);
    if (b >= 0) entries.emplace_back(b, b, e.conductance);
    if (a >= 0 && b >= 0) {
      entries.emplace_back(std::max(a, b), std::min(a, b), -e.conductance);
    }
  }
  Eigen::SparseMatrix<double> matrix(unknowns, unknowns);
  matrix.setFromTriplets(entries.begin(), entries.end());
  entries.clear();
  entries.shrink_to_fit();
  Eigen::VectorXd rhs = Eigen::VectorXd::Zero(unknowns);
  for (int i = 0; i < count; ++i)
    if (column[i] >= 0) rhs[column[i]] = current[i];

  // ---------------------------------------------------------------------------
  // Solve
  // ---------------------------------------------------------------------------
  auto solve_start = std::chrono::steady_clock::now();
  Eigen::SimplicialLDLT<Eigen::SparseMatrix<double>, Eigen::Lower, Eigen::AMDOrdering<int>> solver;
  solver.compute(matrix);
  if (solver.info() != Eigen::Success) {
    std::cerr << "ir_solve: the conductance matrix cannot be factored\n";
    return 2;
  }
  Eigen::VectorXd solution = solver.solve(rhs);
  Eigen::SparseMatrix<double> full = matrix.selfadjointView<Eigen::Lower>();
  double residual = (full * solution - rhs).norm() / std::max(rhs.norm(), 1e-30);
  double solve_seconds = seconds_since(solve_start);

  std::vector<double> drop(count, 0.0);
  for (int i = 0; i < count; ++i) {
    int r = root[i];
    drop[i] = column[r] >= 0 ? solution[column[r]] : 0.0;
  }

  // ---------------------------------------------------------------------------
  // Loads, worst node and drop map
  // ---------------------------------------------------------------------------
  std::ofstream loads(prefix + ".loads.csv");
  loads << "load,drop_v,layer,x_um,y_um\n";
  for (const Load& load : net.loads) {
    if (load.nodes.empty()) continue;
    int worst = load.nodes.front();
    for (int n : load.nodes)
      if (drop[n] > drop[worst]) worst = n;
    const Node& node = net.nodes[worst];
    loads << load.name << "," << drop[worst] << ","
          << (node.layer >= 0 ? net.layers[node.layer].name : std::string("centre")) << ","
          << node.x / dbu << "," << node.y / dbu << "\n";
  }

  int worst = -1;
  for (int i = 0; i < count; ++i)
    if (net.nodes[i].layer >= 0 && (worst < 0 || drop[i] > drop[worst])) worst = i;

  const long bin = static_cast<long>(dbu);
  std::map<std::pair<long, long>, double> map;
  for (int i = 0; i < count; ++i) {
    const Node& node = net.nodes[i];
    if (node.layer < 0) continue;
    auto key = std::make_pair(node.x / bin, node.y / bin);
    auto found = map.find(key);
    if (found == map.end() || drop[i] > found->second) map[key] = drop[i];
  }
  std::ofstream map_file(prefix + ".map.csv");
  map_file << "x_um,y_um,voltage\n";
  for (const auto& [key, value] : map) map_file << key.first + 0.5 << "," << key.second + 0.5 << "," << value << "\n";

  // ---------------------------------------------------------------------------
  // Via and strap currents
  // ---------------------------------------------------------------------------
  std::vector<double> wire_current(net.wires.size(), 0.0);
  for (const Edge& e : net.edges) {
    double amps = std::fabs(drop[e.a] - drop[e.b]) * e.conductance;
    if (e.via >= 0) net.vias[e.via].current += amps;
    if (e.wire >= 0) wire_current[e.wire] = std::max(wire_current[e.wire], amps);
  }
  std::vector<int> order(net.vias.size());
  std::iota(order.begin(), order.end(), 0);
  std::sort(order.begin(), order.end(), [&](int a, int b) { return net.vias[a].current > net.vias[b].current; });
  std::ofstream via_file(prefix + ".vias.csv");
  via_file << "cut,x_um,y_um,cuts,current_a,current_per_cut_a\n";
  for (size_t k = 0; k < std::min<size_t>(order.size(), 500); ++k) {
    const Via& v = net.vias[order[k]];
    std::string name;
    for (const auto& [n, index] : net.cut_index)
      if (index == v.cut) name = n;
    via_file << name << "," << v.x / dbu << "," << v.y / dbu << "," << v.cuts << "," << v.current << ","
             << v.current / v.cuts << "\n";
  }
  std::vector<int> wire_order(net.wires.size());
  std::iota(wire_order.begin(), wire_order.end(), 0);
  std::sort(wire_order.begin(), wire_order.end(), [&](int a, int b) { return wire_current[a] > wire_current[b]; });
  std::ofstream wire_file(prefix + ".wires.csv");
  wire_file << "layer,x0_um,y0_um,x1_um,y1_um,max_current_a\n";
  for (size_t k = 0; k < std::min<size_t>(wire_order.size(), 500); ++k) {
    const Wire& w = net.wires[wire_order[k]];
    wire_file << net.layers[w.layer].name << "," << w.x0 / dbu << "," << w.y0 / dbu << "," << w.x1 / dbu << ","
              << w.y1 / dbu << "," << wire_current[wire_order[k]] << "\n";
  }

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------
  std::printf("nodes %d\nunknowns %d\nresistors %zu\nsources %d\nloads %zu\ncurrent_a %.9g\n", count, unknowns,
              net.edges.size(), sources, net.loads.size(), total_current);
  std::printf("residual %.3g\nbuild_s %.1f\nsolve_s %.1f\n", residual, build_seconds, solve_seconds);
  if (worst >= 0) {
    const Node& node = net.nodes[worst];
    std::printf("worst %.9g %s %.3f %.3f\n", drop[worst], net.layers[node.layer].name.c_str(), node.x / dbu,
                node.y / dbu);
  }
  for (const std::string& error : net.errors) std::printf("error %s\n", error.c_str());
  return net.errors.empty() ? 0 : 1;
}
