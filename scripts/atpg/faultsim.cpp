#include <algorithm>
#include <array>
#include <cmath>
#include <memory>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <iostream>
#include <mutex>
#include <numeric>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using namespace std;
typedef uint64_t W;
static const W ALL = ~W(0);

enum { OP_C0 = -1, OP_C1 = -2, OP_NOT = -3, OP_AND = -4, OP_OR = -5, OP_XOR = -6 };
enum { CAPTURE = 0, SHIFT = 1, RELAXED = 2 };

static void die(const string& message) {
    fprintf(stderr, "faultsim: %s\n", message.c_str());
    exit(2);
}

// MODEL

struct Fault {
    char kind;           // 'S' stem on a net, 'B' branch on node inputs
    int value;
    int net;
    vector<pair<int, int>> pairs;
    string pre;          // class given by the model ("ND", "UU") or empty
};

struct Model {
    int nets = 0;
    vector<char> pulse;
    vector<int> src_net;
    vector<array<char, 3>> src_mode;
    vector<int> out, in_beg, in_cnt, prog_beg, prog_len, level;
    vector<int> in;
    vector<int> prog;
    vector<int> sink_net;
    vector<array<char, 3>> sink_obs;
    vector<Fault> faults;
    vector<vector<pair<int, int>>> chains;
    vector<int> pis, pos;
    // derived
    vector<int> driver;          // net -> node, or -1
    vector<int> src_of;          // net -> source, or -1
    vector<int> fo_beg, fo;      // net -> fanout nodes
    vector<char> obs[3];         // net observed in a view
};

static Model read_model(const string& path) {
    ifstream file(path);
    if (!file) die("cannot open " + path);
    Model m;
    string key;
    while (file >> key) {
        if (key == "NETS") {
            file >> m.nets;
            m.pulse.assign(m.nets, 0);
        } else if (key == "PULSE") {
            int net; file >> net; m.pulse[net] = 1;
        } else if (key == "SRC") {
            int net; string a, b, c; file >> net >> a >> b >> c;
            m.src_net.push_back(net);
            m.src_mode.push_back({a[0], b[0], c[0]});
        } else if (key == "NODE") {
            int o, n; file >> o >> n;
            m.out.push_back(o);
            m.in_beg.push_back((int)m.in.size());
            m.in_cnt.push_back(n);
            for (int k = 0; k < n; k++) { int x; file >> x; m.in.push_back(x); }
            int p; file >> p;
            m.prog_beg.push_back((int)m.prog.size());
            m.prog_len.push_back(p);
            for (int k = 0; k < p; k++) {
                string op; file >> op;
                int code;
                if (op == "c0") code = OP_C0;
                else if (op == "c1") code = OP_C1;
                else if (op == "!") code = OP_NOT;
                else if (op == "&") code = OP_AND;
                else if (op == "|") code = OP_OR;
                else if (op == "^") code = OP_XOR;
                else { code = atoi(op.c_str()); if (code < 0 || code >= n) die("bad operand " + op); }
                m.prog.push_back(code);
            }
        } else if (key == "SINK") {
            int net, a, b, c; file >> net >> a >> b >> c;
            m.sink_net.push_back(net);
            m.sink_obs.push_back({(char)a, (char)b, (char)c});
        } else if (key == "FAULT") {
            Fault f; string kind, pre; file >> kind >> f.value;
            f.kind = kind[0];
            f.net = -1;
            if (f.kind == 'S') file >> f.net;
            else {
                int n; file >> n;
                for (int k = 0; k < n; k++) { int a, b; file >> a >> b; f.pairs.push_back({a, b}); }
            }
            file >> pre;
            f.pre = pre == "-" ? "" : pre;
            m.faults.push_back(f);
        } else if (key == "CHAIN") {
            int c, n; file >> c >> n;
            vector<pair<int, int>> chain;
            for (int k = 0; k < n; k++) { int a, b; file >> a >> b; chain.push_back({a, b}); }
            m.chains.push_back(chain);
        } else if (key == "PI") {
            int n; file >> n; m.pis.resize(n); for (auto& x : m.pis) file >> x;
        } else if (key == "PO") {
            int n; file >> n; m.pos.resize(n); for (auto& x : m.pos) file >> x;
        } else if (key == "END") {
            break;
        } else die("unknown model line " + key);
    }
    if (key != "END") die("the model file is cut short");
    int nodes = (int)m.out.size();
    m.driver.assign(m.nets, -1);
    m.src_of.assign(m.nets, -1);
    for (int i = 0; i < (int)m.src_net.size(); i++) m.src_of[m.src_net[i]] = i;
    m.level.assign(nodes, 0);
    vector<int> count(m.nets + 1, 0);
    for (int n = 0; n < nodes; n++) {
        if (m.driver[m.out[n]] >= 0 || m.src_of[m.out[n]] >= 0) die("net driven twice");
        m.driver[m.out[n]] = n;
        int level = 0;
        for (int k = 0; k < m.in_cnt[n]; k++) {
            int net = m.in[m.in_beg[n] + k];
            int d = m.driver[net];
            if (d >= n) die("nodes not in topological order");
            if (d >= 0) level = max(level, m.level[d]);
            count[net]++;
        }
        m.level[n] = level + 1;
    }
    m.fo_beg.assign(m.nets + 1, 0);
    for (int i = 0; i < m.nets; i++) m.fo_beg[i + 1] = m.fo_beg[i] + count[i];
    m.fo.assign(m.fo_beg[m.nets], 0);
    vector<int> fill(m.fo_beg.begin(), m.fo_beg.end() - 1);
    for (int n = 0; n < nodes; n++)
        for (int k = 0; k < m.in_cnt[n]; k++) {
            int net = m.in[m.in_beg[n] + k];
            // one entry per node even if the node reads the net twice
            bool seen = false;
            for (int j = m.fo_beg[net]; j < fill[net]; j++) if (m.fo[j] == n) seen = true;
            if (!seen) m.fo[fill[net]++] = n; else count[net]--;
        }
    // compact fanout lists where a node read a net twice
    {
        vector<int> beg(m.nets + 1, 0), fo;
        for (int i = 0; i < m.nets; i++) {
            beg[i] = (int)fo.size();
            for (int j = m.fo_beg[i]; j < fill[i]; j++) fo.push_back(m.fo[j]);
        }
        beg[m.nets] = (int)fo.size();
        m.fo_beg = beg; m.fo = fo;
    }
    for (int v = 0; v < 3; v++) {
        m.obs[v].assign(m.nets, 0);
        for (size_t s = 0; s < m.sink_net.size(); s++) if (m.sink_obs[s][v]) m.obs[v][m.sink_net[s]] = 1;
    }
    for (auto& f : m.faults) {
        if (f.kind == 'S' && (f.net < 0 || f.net >= m.nets)) die("fault on an unknown net");
        for (auto& p : f.pairs) if (p.first < 0 || p.first >= nodes || p.second >= m.in_cnt[p.first]) die("bad fault pair");
    }
    return m;
}

// SIMULATION

struct Values { vector<W> one, zero; };

template <class Get>
static inline void eval_node(const Model& m, int n, Get get, W& o1, W& o0) {
    W s1[64], s0[64];
    int sp = 0;
    const int* p = &m.prog[m.prog_beg[n]];
    const int* ins = &m.in[m.in_beg[n]];
    for (int k = 0, e = m.prog_len[n]; k < e; k++) {
        int op = p[k];
        switch (op) {
        case OP_C0: s1[sp] = 0; s0[sp] = ALL; sp++; break;
        case OP_C1: s1[sp] = ALL; s0[sp] = 0; sp++; break;
        case OP_NOT: { W t = s1[sp - 1]; s1[sp - 1] = s0[sp - 1]; s0[sp - 1] = t; break; }
        case OP_AND: sp--; s1[sp - 1] &= s1[sp]; s0[sp - 1] |= s0[sp]; break;
        case OP_OR: sp--; s1[sp - 1] |= s1[sp]; s0[sp - 1] &= s0[sp]; break;
        case OP_XOR: {
            sp--;
            W a1 = s1[sp - 1], a0 = s0[sp - 1], b1 = s1[sp], b0 = s0[sp];
            s1[sp - 1] = (a1 & b0) | (a0 & b1);
            s0[sp - 1] = (a1 & b1) | (a0 & b0);
            break;
        }
        default: get(ins[op], op, s1[sp], s0[sp]); sp++;
        }
    }
    o1 = s1[0]; o0 = s0[0];
}

// Source words of a view: free sources take the given words.
static void good_sim(const Model& m, int view, const vector<W>& words, Values& v) {
    v.one.assign(m.nets, 0);
    v.zero.assign(m.nets, 0);
    for (size_t s = 0; s < m.src_net.size(); s++) {
        int net = m.src_net[s];
        switch (m.src_mode[s][view]) {
        case '0': v.zero[net] = ALL; break;
        case '1': v.one[net] = ALL; break;
        case 'X': break;
        default: v.one[net] = words[s]; v.zero[net] = ~words[s];
        }
    }
    int nodes = (int)m.out.size();
    for (int n = 0; n < nodes; n++) {
        W a, b;
        eval_node(m, n, [&](int net, int, W& x1, W& x0) { x1 = v.one[net]; x0 = v.zero[net]; }, a, b);
        v.one[m.out[n]] = a;
        v.zero[m.out[n]] = b;
    }
}

struct Context {
    vector<W> f1, f0;
    vector<int> stamp, nstamp;
    vector<uint64_t> heap;
    int cur = 0;
    void init(const Model& m) {
        f1.assign(m.nets, 0); f0.assign(m.nets, 0);
        stamp.assign(m.nets, 0); nstamp.assign(m.out.size(), 0);
    }
};

static inline void forced(const Model& m, int net, int value, W& a, W& b) {
    if (m.pulse[net] || value == 0) { a = 0; b = ALL; } else { a = ALL; b = 0; }
}

// Detection bits (patterns of mask that see the fault) of one fault.
static W sim_fault(const Model& m, const Fault& f, int view, const Values& g, W mask, Context& c) {
    if (++c.cur == 0x7fffffff) { fill(c.stamp.begin(), c.stamp.end(), 0); fill(c.nstamp.begin(), c.nstamp.end(), 0); c.cur = 1; }
    const int cur = c.cur;
    c.heap.clear();
    auto get = [&](int net, W& a, W& b) {
        if (c.stamp[net] == cur) { a = c.f1[net]; b = c.f0[net]; } else { a = g.one[net]; b = g.zero[net]; }
    };
    auto push = [&](int node) {
        if (c.nstamp[node] == cur) return;
        c.nstamp[node] = cur;
        c.heap.push_back(((uint64_t)m.level[node] << 32) | (uint32_t)node);
        push_heap(c.heap.begin(), c.heap.end(), greater<uint64_t>());
    };
    auto set = [&](int net, W a, W b) -> W {
        c.stamp[net] = cur; c.f1[net] = a; c.f0[net] = b;
        if (m.obs[view][net]) {
            W d = ((g.one[net] & b) | (g.zero[net] & a)) & mask;
            if (d) return d;
        }
        for (int j = m.fo_beg[net]; j < m.fo_beg[net + 1]; j++) push(m.fo[j]);
        return 0;
    };
    auto eval_faulty = [&](int node, W& a, W& b) {
        int branch = -1;
        if (f.kind == 'B')
            for (auto& p : f.pairs) if (p.first == node) branch = p.second;
        eval_node(m, node, [&](int net, int position, W& x1, W& x0) {
            if (position == branch) forced(m, net, f.value, x1, x0); else get(net, x1, x0);
        }, a, b);
    };
    if (f.kind == 'S') {
        W a, b;
        forced(m, f.net, f.value, a, b);
        if (((a ^ g.one[f.net]) | (b ^ g.zero[f.net])) & mask) {
            W d = set(f.net, a, b);
            if (d) return d;
        } else return 0;
    } else {
        for (auto& p : f.pairs) {
            W a, b;
            eval_faulty(p.first, a, b);
            int o = m.out[p.first];
            c.nstamp[p.first] = cur;
            if (((a ^ g.one[o]) | (b ^ g.zero[o])) & mask) {
                W d = set(o, a, b);
                if (d) return d;
            }
        }
    }
    while (!c.heap.empty()) {
        pop_heap(c.heap.begin(), c.heap.end(), greater<uint64_t>());
        int node = (int)(c.heap.back() & 0xffffffffu);
        c.heap.pop_back();
        W a, b;
        eval_faulty(node, a, b);
        int o = m.out[node];
        if (((a ^ g.one[o]) | (b ^ g.zero[o])) & mask) {
            W d = set(o, a, b);
            if (d) return d;
        }
    }
    return 0;
}

static void parallel_for(int n, int threads, const function<void(int, int)>& body) {
    atomic<int> next(0);
    vector<thread> pool;
    for (int t = 0; t < threads; t++)
        pool.emplace_back([&, t]() {
            for (;;) {
                int i = next.fetch_add(1);
                if (i >= n) break;
                body(i, t);
            }
        });
    for (auto& th : pool) th.join();
}

static inline uint64_t splitmix(uint64_t& x) {
    uint64_t z = (x += 0x9e3779b97f4a7c15ULL);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
    return z ^ (z >> 31);
}

// SAT SOLVER (CDCL: two watched literals, first-UIP learning, VSIDS, Luby restarts)

struct Solver {
    int nv = 0;
    vector<int> arena;
    vector<vector<pair<int, int>>> watches;
    vector<int8_t> val;
    vector<int> level, reason, trail, tlim;
    size_t qhead = 0;
    vector<double> act;
    double inc = 1;
    vector<char> phase, seen;
    vector<int> heap, hidx;
    bool ok = true;
    long conflicts = 0;

    int new_var() {
        int v = nv++;
        val.push_back(-1); level.push_back(0); reason.push_back(-1); act.push_back(0);
        phase.push_back(0); seen.push_back(0); hidx.push_back(-1);
        watches.emplace_back(); watches.emplace_back();
        heap_insert(v);
        return v;
    }
    inline int value(int lit) const { int8_t x = val[lit >> 1]; return x < 0 ? -1 : (x ^ (lit & 1)); }
    bool less_act(int a, int b) const { return act[a] > act[b]; }
    void heap_up(int i) {
        int v = heap[i];
        while (i > 0) {
            int p = (i - 1) >> 1;
            if (!less_act(v, heap[p])) break;
            heap[i] = heap[p]; hidx[heap[i]] = i; i = p;
        }
        heap[i] = v; hidx[v] = i;
    }
    void heap_down(int i) {
        int v = heap[i], n = (int)heap.size();
        for (;;) {
            int c = 2 * i + 1;
            if (c >= n) break;
            if (c + 1 < n && less_act(heap[c + 1], heap[c])) c++;
            if (!less_act(heap[c], v)) break;
            heap[i] = heap[c]; hidx[heap[i]] = i; i = c;
        }
        heap[i] = v; hidx[v] = i;
    }
    void heap_insert(int v) { if (hidx[v] >= 0) return; heap.push_back(v); heap_up((int)heap.size() - 1); }
    int heap_pop() {
        int v = heap[0];
        heap[0] = heap.back(); hidx[heap[0]] = 0; heap.pop_back(); hidx[v] = -1;
        if (!heap.empty()) heap_down(0);
        return v;
    }
    void bump(int v) {
        if ((act[v] += inc) > 1e100) { for (auto& a : act) a *= 1e-100; inc *= 1e-100; }
        if (hidx[v] >= 0) heap_up(hidx[v]);
    }
    void enqueue(int lit, int from) {
        int v = lit >> 1;
        val[v] = (int8_t)((lit & 1) ^ 1);
        level[v] = (int)tlim.size();
        reason[v] = from;
        trail.push_back(lit);
    }
    void attach(int cr) {
        int* c = &arena[cr + 1];
        watches[c[0] ^ 1].push_back({cr, c[1]});
        watches[c[1] ^ 1].push_back({cr, c[0]});
    }
    void add_clause(vector<int> lits) {
        if (!ok) return;
        sort(lits.begin(), lits.end());
        vector<int> kept;
        for (size_t i = 0; i < lits.size(); i++) {
            int l = lits[i];
            if (i && l == lits[i - 1]) continue;
            if (i && l == (lits[i - 1] ^ 1)) return;   // tautology
            int x = value(l);
            if (x == 1 && level[l >> 1] == 0) return;
            if (x == 0 && level[l >> 1] == 0) continue;
            kept.push_back(l);
        }
        if (kept.empty()) { ok = false; return; }
        if (kept.size() == 1) {
            if (value(kept[0]) == -1) enqueue(kept[0], -1);
            return;
        }
        int cr = (int)arena.size();
        arena.push_back((int)kept.size());
        for (int l : kept) arena.push_back(l);
        attach(cr);
    }
    int propagate() {
        int confl = -1;
        while (qhead < trail.size()) {
            int p = trail[qhead++];
            int false_lit = p ^ 1;
            auto& ws = watches[p];
            size_t i = 0, j = 0, n = ws.size();
            while (i < n) {
                int blocker = ws[i].second;
                if (value(blocker) == 1) { ws[j++] = ws[i++]; continue; }
                int cr = ws[i].first;
                int size = arena[cr];
                int* c = &arena[cr + 1];
                if (c[0] == false_lit) { c[0] = c[1]; c[1] = false_lit; }
                i++;
                int first = c[0];
                pair<int, int> w = {cr, first};
                if (first != blocker && value(first) == 1) { ws[j++] = w; continue; }
                bool found = false;
                for (int k = 2; k < size; k++)
                    if (value(c[k]) != 0) {
                        c[1] = c[k]; c[k] = false_lit;
                        watches[c[1] ^ 1].push_back(w);
                        found = true;
                        break;
                    }
                if (found) continue;
                ws[j++] = w;
                if (value(first) == 0) {
                    confl = cr;
                    qhead = trail.size();
                    while (i < n) ws[j++] = ws[i++];
                } else enqueue(first, cr);
            }
            ws.resize(j);
            if (confl >= 0) return confl;
        }
        return -1;
    }
    void cancel_until(int lv) {
        if ((int)tlim.size() <= lv) return;
        for (int k = (int)trail.size() - 1; k >= tlim[lv]; k--) {
            int v = trail[k] >> 1;
            phase[v] = (char)(trail[k] & 1);
            val[v] = -1; reason[v] = -1;
            heap_insert(v);
        }
        trail.resize(tlim[lv]);
        tlim.resize(lv);
        qhead = trail.size();
    }
    void analyze(int confl, vector<int>& learnt, int& back) {
        learnt.clear();
        learnt.push_back(-1);
        int path = 0, p = -1;
        int index = (int)trail.size() - 1;
        int current = (int)tlim.size();
        do {
            int size = arena[confl];
            int* c = &arena[confl + 1];
            for (int j = (p == -1 ? 0 : 1); j < size; j++) {
                int q = c[j], v = q >> 1;
                if (!seen[v] && level[v] > 0) {
                    bump(v);
                    seen[v] = 1;
                    if (level[v] >= current) path++; else learnt.push_back(q);
                }
            }
            while (!seen[trail[index] >> 1]) index--;
            p = trail[index];
            index--;
            confl = reason[p >> 1];
            seen[p >> 1] = 0;
            path--;
        } while (path > 0);
        learnt[0] = p ^ 1;
        back = 0;
        if (learnt.size() > 1) {
            int best = 1;
            for (size_t k = 2; k < learnt.size(); k++)
                if (level[learnt[k] >> 1] > level[learnt[best] >> 1]) best = (int)k;
            swap(learnt[1], learnt[best]);
            back = level[learnt[1] >> 1];
        }
        for (int l : learnt) seen[l >> 1] = 0;
    }
    static double luby(double y, int x) {
        int size, seq;
        for (size = 1, seq = 0; size < x + 1; seq++, size = 2 * size + 1) {}
        while (size - 1 != x) { size = (size - 1) >> 1; seq--; x = x % size; }
        return pow(y, seq);
    }
    // 1 satisfiable, 0 unsatisfiable, -1 gave up after budget conflicts
    int solve(long budget) {
        if (!ok) return 0;
        if (propagate() >= 0) return 0;
        vector<int> learnt;
        int restarts = 0;
        long limit = (long)(luby(2, restarts) * 100), since = 0;
        for (;;) {
            int confl = propagate();
            if (confl >= 0) {
                conflicts++; since++;
                if (tlim.empty()) return 0;
                int back;
                analyze(confl, learnt, back);
                cancel_until(back);
                if (learnt.size() == 1) enqueue(learnt[0], -1);
                else {
                    int cr = (int)arena.size();
                    arena.push_back((int)learnt.size());
                    for (int l : learnt) arena.push_back(l);
                    attach(cr);
                    enqueue(learnt[0], cr);
                }
                inc *= 1.0 / 0.95;
                if (conflicts >= budget) { cancel_until(0); return -1; }
                if (since >= limit) {
                    cancel_until(0);
                    restarts++;
                    limit = (long)(luby(2, restarts) * 100);
                    since = 0;
                }
            } else {
                int v = -1;
                while (!heap.empty()) {
                    int x = heap_pop();
                    if (val[x] < 0) { v = x; break; }
                }
                if (v < 0) return 1;
                tlim.push_back((int)trail.size());
                enqueue(2 * v + phase[v], -1);
            }
        }
    }
};

// VIEW FACTS: constants, nets that may be X, nets with a path to an observed point

struct ViewInfo {
    vector<signed char> constant;   // -1 none, 0, 1, 2 = always X
    vector<char> reach;             // the net reaches an observed point of the view
};

static ViewInfo view_info(const Model& m, int view) {
    ViewInfo vi;
    Values v;
    // Free sources as X: what is still 0 or 1 is constant in the view.
    vector<W> words(m.src_net.size(), 0);
    v.one.assign(m.nets, 0); v.zero.assign(m.nets, 0);
    vector<char> free_x(m.nets, 0);     // depends on a free source
    for (size_t s = 0; s < m.src_net.size(); s++) {
        int net = m.src_net[s];
        char mode = m.src_mode[s][view];
        if (mode == '0') v.zero[net] = ALL;
        else if (mode == '1') v.one[net] = ALL;
        else if (mode == 'F') free_x[net] = 1;
    }
    int nodes = (int)m.out.size();
    for (int n = 0; n < nodes; n++) {
        W a, b;
        eval_node(m, n, [&](int net, int, W& x1, W& x0) { x1 = v.one[net]; x0 = v.zero[net]; }, a, b);
        v.one[m.out[n]] = a; v.zero[m.out[n]] = b;
        bool fx = false;
        for (int k = 0; k < m.in_cnt[n]; k++) fx |= free_x[m.in[m.in_beg[n] + k]] != 0;
        free_x[m.out[n]] = fx;
    }
    vi.constant.assign(m.nets, -1);
    for (int net = 0; net < m.nets; net++) {
        if (v.one[net] & 1) vi.constant[net] = 1;
        else if (v.zero[net] & 1) vi.constant[net] = 0;
        else if (!free_x[net]) vi.constant[net] = 2;   // X whatever the pattern
    }
    vi.reach.assign(m.nets, 0);
    for (int net = 0; net < m.nets; net++) if (m.obs[view][net]) vi.reach[net] = 1;
    for (int n = nodes - 1; n >= 0; n--) {
        if (!vi.reach[m.out[n]]) continue;
        for (int k = 0; k < m.in_cnt[n]; k++) vi.reach[m.in[m.in_beg[n] + k]] = 1;
    }
    return vi;
}

struct DR { int one, zero; };
static const int TRUE_LIT = 0, FALSE_LIT = 1;

struct Builder {
    const Model& m;
    int view;
    const ViewInfo& vi;
    Solver s;
    vector<int> gstamp, fstamp, cstamp, mark;
    vector<DR> glit, flit;
    vector<pair<int, int>> free_vars;   // (source, var)
    int cur = 0;
    const Fault* f = nullptr;
    const vector<signed char>* fixed = nullptr;   // source values a merged pattern already has

    Builder(const Model& model, int v, const ViewInfo& info) : m(model), view(v), vi(info) {
        gstamp.assign(m.nets, 0); fstamp.assign(m.nets, 0); cstamp.assign(m.out.size(), 0);
        mark.assign(m.nets, 0);
        glit.resize(m.nets); flit.resize(m.nets);
    }
    int AND(int a, int b) {
        if (a == FALSE_LIT || b == FALSE_LIT) return FALSE_LIT;
        if (a == TRUE_LIT) return b;
        if (b == TRUE_LIT) return a;
        if (a == b) return a;
        if (a == (b ^ 1)) return FALSE_LIT;
        int o = 2 * s.new_var();
        s.add_clause({o ^ 1, a}); s.add_clause({o ^ 1, b}); s.add_clause({o, a ^ 1, b ^ 1});
        return o;
    }
    int OR(int a, int b) { return AND(a ^ 1, b ^ 1) ^ 1; }
    int XOR(int a, int b) {
        if (a == FALSE_LIT) return b;
        if (a == TRUE_LIT) return b ^ 1;
        if (b == FALSE_LIT) return a;
        if (b == TRUE_LIT) return a ^ 1;
        if (a == b) return FALSE_LIT;
        if (a == (b ^ 1)) return TRUE_LIT;
        int o = 2 * s.new_var();
        s.add_clause({o ^ 1, a, b}); s.add_clause({o ^ 1, a ^ 1, b ^ 1});
        s.add_clause({o, a ^ 1, b}); s.add_clause({o, a, b ^ 1});
        return o;
    }
    static bool binary(DR x) { return x.zero == (x.one ^ 1); }
    DR dand(DR x, DR y) {
        if (binary(x) && binary(y)) { int o = AND(x.one, y.one); return {o, o ^ 1}; }
        return {AND(x.one, y.one), OR(x.zero, y.zero)};
    }
    DR dor(DR x, DR y) {
        if (binary(x) && binary(y)) { int o = OR(x.one, y.one); return {o, o ^ 1}; }
        return {OR(x.one, y.one), AND(x.zero, y.zero)};
    }
    DR dxor(DR x, DR y) {
        if (binary(x) && binary(y)) { int o = XOR(x.one, y.one); return {o, o ^ 1}; }
        return {OR(AND(x.one, y.zero), AND(x.zero, y.one)), OR(AND(x.one, y.one), AND(x.zero, y.zero))};
    }
    template <class Get>
    DR node(int n, Get get) {
        DR st[64];
        int sp = 0;
        const int* p = &m.prog[m.prog_beg[n]];
        const int* ins = &m.in[m.in_beg[n]];
        for (int k = 0, e = m.prog_len[n]; k < e; k++) {
            int op = p[k];
            switch (op) {
            case OP_C0: st[sp++] = {FALSE_LIT, TRUE_LIT}; break;
            case OP_C1: st[sp++] = {TRUE_LIT, FALSE_LIT}; break;
            case OP_NOT: swap(st[sp - 1].one, st[sp - 1].zero); break;
            case OP_AND: sp--; st[sp - 1] = dand(st[sp - 1], st[sp]); break;
            case OP_OR: sp--; st[sp - 1] = dor(st[sp - 1], st[sp]); break;
            case OP_XOR: sp--; st[sp - 1] = dxor(st[sp - 1], st[sp]); break;
            default: st[sp++] = get(ins[op], op);
            }
        }
        return st[0];
    }
    DR good(int net) {
        if (gstamp[net] == cur) return glit[net];
        DR r;
        signed char c = vi.constant[net];
        if (c == 0) r = {FALSE_LIT, TRUE_LIT};
        else if (c == 1) r = {TRUE_LIT, FALSE_LIT};
        else if (c == 2) r = {FALSE_LIT, FALSE_LIT};
        else if (m.src_of[net] >= 0) {
            int src = m.src_of[net];
            char mode = m.src_mode[src][view];
            if (mode == 'F') {
                int v = s.new_var();
                free_vars.push_back({src, v});
                if (fixed && (*fixed)[src] >= 0) s.add_clause({2 * v + ((*fixed)[src] ? 0 : 1)});
                r = {2 * v, 2 * v + 1};
            } else r = {FALSE_LIT, FALSE_LIT};
        } else {
            int d = m.driver[net];
            if (d < 0) r = {FALSE_LIT, FALSE_LIT};
            else r = node(d, [&](int x, int) { return good(x); });
        }
        gstamp[net] = cur;
        glit[net] = r;
        return r;
    }
    DR stuck(int net) {
        if (m.pulse[net] || f->value == 0) return {FALSE_LIT, TRUE_LIT};
        return {TRUE_LIT, FALSE_LIT};
    }
    DR faulty(int net) {
        if (fstamp[net] == cur) return flit[net];
        DR r;
        if (f->kind == 'S' && net == f->net) r = stuck(net);
        else {
            int d = m.driver[net];
            if (d < 0 || cstamp[d] != cur) r = good(net);
            else {
                int branch = -1;
                if (f->kind == 'B') for (auto& p : f->pairs) if (p.first == d) branch = p.second;
                r = node(d, [&](int x, int position) { return position == branch ? stuck(x) : faulty(x); });
            }
        }
        fstamp[net] = cur;
        flit[net] = r;
        return r;
    }
    // 1 test found (pattern in free_vars / model), 0 untestable, -1 aborted; structural untestable = 0
    int run(const Fault& fault, long budget, bool& structural) {
        f = &fault;
        cur++;
        s = Solver();
        free_vars.clear();
        int t = s.new_var();          // variable 0: the constant true
        s.add_clause({2 * t});
        structural = false;
        vector<int> stack, cone_sinks;
        if (fault.kind == 'S') {
            int v = m.pulse[fault.net] ? 0 : fault.value;
            if (!vi.reach[fault.net] || vi.constant[fault.net] == v) { structural = true; return 0; }
            stack.push_back(fault.net);
        } else {
            for (auto& p : fault.pairs) {
                int input = m.in[m.in_beg[p.first] + p.second];
                int v = m.pulse[input] ? 0 : fault.value;
                if (vi.constant[input] == v) continue;
                if (!vi.reach[m.out[p.first]]) continue;
                cstamp[p.first] = cur;
                stack.push_back(m.out[p.first]);
            }
            if (stack.empty()) { structural = true; return 0; }
        }
        // Cone of the fault: nodes reached from the site that reach an observed point
        while (!stack.empty()) {
            int net = stack.back(); stack.pop_back();
            if (mark[net] == cur) continue;
            mark[net] = cur;
            if (m.obs[view][net]) cone_sinks.push_back(net);
            for (int j = m.fo_beg[net]; j < m.fo_beg[net + 1]; j++) {
                int n = m.fo[j];
                if (!vi.reach[m.out[n]]) continue;
                cstamp[n] = cur;
                stack.push_back(m.out[n]);
            }
        }
        vector<int> any;
        for (int net : cone_sinks) {
            DR gv = good(net), fv = faulty(net);
            int d = OR(AND(gv.one, fv.zero), AND(gv.zero, fv.one));
            if (d != FALSE_LIT) any.push_back(d);
        }
        if (any.empty()) { structural = true; return 0; }
        s.add_clause(any);
        return s.solve(budget);
    }
};

// DRIVER

struct Block { bool random; uint64_t seed; vector<W> words; };

int main(int argc, char** argv) {
    if (argc < 3) die("usage: faultsim MODEL OUTDIR [--threads N] [--seed S] [--random-blocks N] "
                      "[--chain-blocks N] [--conflicts N] [--tamper 1]");
    string model_path = argv[1], outdir = argv[2];
    int threads = 4, random_blocks = 256, chain_blocks = 8;
    long conflicts = 20000;
    uint64_t seed = 1;
    bool tamper = false;
    int merge = 8;
    long merge_bound = 100;
    for (int i = 3; i + 1 < argc; i += 2) {
        string k = argv[i];
        if (k == "--threads") threads = atoi(argv[i + 1]);
        else if (k == "--seed") seed = strtoull(argv[i + 1], nullptr, 10);
        else if (k == "--random-blocks") random_blocks = atoi(argv[i + 1]);
        else if (k == "--chain-blocks") chain_blocks = atoi(argv[i + 1]);
        else if (k == "--conflicts") conflicts = atol(argv[i + 1]);
        else if (k == "--merge") merge = atoi(argv[i + 1]);
        else if (k == "--tamper") tamper = atoi(argv[i + 1]) != 0;   // for the failure case only
        else die("unknown option " + k);
    }
    auto t0 = chrono::steady_clock::now();
    auto elapsed = [&]() { return chrono::duration<double>(chrono::steady_clock::now() - t0).count(); };
    Model m = read_model(model_path);
    int nf = (int)m.faults.size();
    fprintf(stderr, "faultsim: %d nets, %zu nodes, %zu sources, %zu sinks, %d faults (%.1f s)\n",
            m.nets, m.out.size(), m.src_net.size(), m.sink_net.size(), nf, elapsed());

    // classes: DT detected by a capture pattern, DI by the chain test, UT
    // untestable with no constraint, AU untestable under the test constraints,
    // AB aborted, UD undetected, ND not detectable in a zero-delay model, UU unused pin
    vector<string> cls(nf);
    vector<long> pattern(nf, -1);
    vector<string> sat_capture(nf, "-"), sat_relaxed(nf, "-");
    for (int i = 0; i < nf; i++) cls[i] = m.faults[i].pre.empty() ? "UD" : m.faults[i].pre;
    vector<Block> blocks;
    vector<W> useful;
    vector<Context> ctx(threads);
    for (auto& c : ctx) c.init(m);

    auto words_for = [&](int view, uint64_t s) {
        vector<W> w(m.src_net.size());
        uint64_t x = s;
        for (auto& v : w) v = splitmix(x);
        (void)view;
        return w;
    };
    auto remaining = [&]() {
        vector<int> r;
        for (int i = 0; i < nf; i++) if (cls[i] == "UD") r.push_back(i);
        return r;
    };
    // Fault-simulate one block against a list; returns newly detected count.
    auto simulate_block = [&](int view, const vector<W>& words, const vector<int>& list, const string& label,
                              long block_index) {
        Values g;
        good_sim(m, view, words, g);
        vector<W> det(list.size(), 0);
        parallel_for((int)list.size(), threads, [&](int i, int t) {
            det[i] = sim_fault(m, m.faults[list[i]], view, g, ALL, ctx[t]);
        });
        int found = 0;
        for (size_t i = 0; i < list.size(); i++)
            if (det[i]) {
                cls[list[i]] = label;
                found++;
                if (block_index >= 0) {
                    int bit = __builtin_ctzll(det[i]);
                    pattern[list[i]] = block_index * 64 + bit;
                    useful[block_index] |= W(1) << bit;
                }
            }
        return found;
    };

    // 1. Random capture patterns
    int quiet = 0;
    for (int b = 0; b < random_blocks; b++) {
        vector<int> list = remaining();
        if (list.empty()) break;
        uint64_t s = seed * 0x100000001b3ULL + (uint64_t)b * 0x9e3779b97f4a7c15ULL;
        blocks.push_back({true, s, {}});
        useful.push_back(0);
        int found = simulate_block(CAPTURE, words_for(CAPTURE, s), list, "DT", (long)blocks.size() - 1);
        if (b < 8 || b % 16 == 0)
            fprintf(stderr, "faultsim: random block %d: %d detected, %zu left (%.1f s)\n", b, found,
                    list.size() - found, elapsed());
        quiet = found == 0 ? quiet + 1 : 0;
        if (b >= 16 && (found * 2000 < (int)list.size() || quiet >= 4)) break;
    }
    int random_done = (int)blocks.size();
    double t_random = elapsed();

    // 2. The chain test: shift-mode simulation of the faults left
    int chain_found = 0;
    for (int b = 0; b < chain_blocks; b++) {
        vector<int> list = remaining();
        uint64_t s = seed * 0xc2b2ae3d27d4eb4fULL + (uint64_t)b * 0x165667b19e3779f9ULL + 7;
        chain_found += simulate_block(SHIFT, words_for(SHIFT, s), list, "DI", -1);
    }
    fprintf(stderr, "faultsim: chain test finds %d more (%.1f s)\n", chain_found, elapsed());

    // 3. SAT on the faults left, 64 at a time; each batch's patterns are
    // simulated against every fault left.
    ViewInfo capture_info = view_info(m, CAPTURE);
    ViewInfo relaxed_info = view_info(m, RELAXED);
    vector<long> merge_calls(threads, 0);
    long merged_faults = 0;
    long sat_calls = 0, sat_found = 0, sat_unsat = 0, sat_aborted = 0, structural_count = 0, unconfirmed = 0;
    vector<int> unsat_list;
    {
        // A first pass with a small bound keeps the threads busy; the faults
        // it gives up on get the full bound in a second pass.
        vector<unique_ptr<Builder>> cap_builders;
        vector<vector<signed char>> cubes(threads, vector<signed char>(m.src_net.size(), -1));
        for (int t = 0; t < threads; t++) cap_builders.emplace_back(new Builder(m, CAPTURE, capture_info));
        vector<int> queue = remaining();
        vector<int> left = queue;
        vector<int> deferred;
        size_t position = 0;
        long first_bound = min<long>(conflicts, 1000);
        bool second = false;
        for (;;) {
            if (position >= queue.size()) {
                if (second || deferred.empty()) break;
                second = true;
                queue.swap(deferred);
                position = 0;
                fprintf(stderr, "faultsim: %zu faults go to the full SAT bound (%.1f s)\n", queue.size(), elapsed());
            }
            long bound = second ? conflicts : first_bound;
            vector<int> batch;
            while (position < queue.size() && batch.size() < 64) {
                int fi = queue[position++];
                if (cls[fi] == "UD") batch.push_back(fi);
            }
            if (batch.empty()) continue;
            vector<int> result(batch.size());
            vector<char> structural(batch.size());
            vector<vector<pair<int, int>>> assignment(batch.size());
            vector<vector<int>> merged(batch.size());
            parallel_for((int)batch.size(), threads, [&](int i, int t) {
                Builder& builder = *cap_builders[t];
                bool st = false;
                builder.fixed = nullptr;
                result[i] = builder.run(m.faults[batch[i]], bound, st);
                structural[i] = st;
                if (result[i] != 1) return;
                vector<signed char>& cube = cubes[t];
                for (auto& fv : builder.free_vars) {
                    int value = builder.s.val[fv.second] == 1 ? 1 : 0;
                    assignment[i].push_back({fv.first, value});
                    cube[fv.first] = (signed char)value;
                }
                // Dynamic compaction: later faults of the queue, a disjoint set for
                // each pattern, join the pattern when SAT finds them a test under
                // the values it already has.
                for (int j = 1; j <= merge; j++) {
                    size_t at = position + (size_t)i + (size_t)j * batch.size() * 7;
                    if (at >= queue.size()) break;
                    int g = queue[at];
                    if (cls[g] != "UD") continue;
                    builder.fixed = &cube;
                    bool st2 = false;
                    int r = builder.run(m.faults[g], merge_bound, st2);
                    builder.fixed = nullptr;
                    merge_calls[t]++;
                    if (r != 1) continue;
                    for (auto& fv : builder.free_vars) {
                        if (cube[fv.first] >= 0) continue;
                        int value = builder.s.val[fv.second] == 1 ? 1 : 0;
                        assignment[i].push_back({fv.first, value});
                        cube[fv.first] = (signed char)value;
                    }
                    merged[i].push_back(g);
                }
                for (auto& a : assignment[i]) cube[a.first] = -1;
            });
            vector<int> targets, bit_of;
            int patterns_in_block = 0;
            uint64_t fill_seed = seed * 31 + position * 0x9e3779b97f4a7c15ULL + 99;
            vector<W> words = words_for(CAPTURE, fill_seed);
            for (size_t i = 0; i < batch.size(); i++) {
                int fi = batch[i];
                if (structural[i]) { structural_count++; sat_capture[fi] = "structural"; }
                else sat_calls++;
                if (result[i] == 1) {
                    int bit = patterns_in_block++;
                    for (auto& a : assignment[i]) {
                        if (a.second) words[a.first] |= W(1) << bit; else words[a.first] &= ~(W(1) << bit);
                    }
                    targets.push_back(fi);
                    bit_of.push_back(bit);
                    sat_found++;
                    sat_capture[fi] = "sat";
                    for (int g : merged[i]) { targets.push_back(g); bit_of.push_back(bit); merged_faults++; }
                } else if (result[i] == 0) {
                    if (!structural[i]) { sat_unsat++; sat_capture[fi] = "unsat"; }
                    unsat_list.push_back(fi);
                } else if (!second && bound < conflicts) {
                    deferred.push_back(fi);
                    sat_calls--;   // counted again in the second pass
                } else {
                    sat_aborted++;
                    sat_capture[fi] = "aborted";
                    cls[fi] = "AB";
                }
            }
            if (!targets.empty()) {
                blocks.push_back({false, 0, words});
                useful.push_back(0);
                long bi = (long)blocks.size() - 1;
                Values g;
                good_sim(m, CAPTURE, words, g);
                // each target must be seen by its own pattern
                for (size_t k = 0; k < targets.size(); k++) {
                    W d = sim_fault(m, m.faults[targets[k]], CAPTURE, g, W(1) << bit_of[k], ctx[0]);
                    if (!d) { unconfirmed++; cls[targets[k]] = "UC"; }
                }
                vector<int> still;
                for (int fi : left) if (cls[fi] == "UD") still.push_back(fi);
                left.swap(still);
                simulate_block(CAPTURE, words, left, "DT", bi);
            }
            if ((position / 64) % 50 == 0)
                fprintf(stderr, "faultsim: SAT %zu/%zu: %ld found, %ld untestable, %ld structural, %ld aborted (%.1f s)\n",
                        position, queue.size(), sat_found, sat_unsat, structural_count, sat_aborted, elapsed());
        }
    }
    double t_sat = elapsed();
    // 4. Untestable in the capture model: redundant, or only under the test constraints?
    long relaxed_aborted = 0, relaxed_simulated = 0;
    {
        // Random patterns in the relaxed view settle most of them without SAT.
        vector<int> open_list = unsat_list;
        for (int b = 0; b < 8 && !open_list.empty(); b++) {
            uint64_t s = seed * 0x2545f4914f6cdd1dULL + (uint64_t)b * 0x9e3779b97f4a7c15ULL + 13;
            Values g;
            good_sim(m, RELAXED, words_for(RELAXED, s), g);
            vector<W> det(open_list.size(), 0);
            parallel_for((int)open_list.size(), threads, [&](int i, int t) {
                det[i] = sim_fault(m, m.faults[open_list[i]], RELAXED, g, ALL, ctx[t]);
            });
            vector<int> still;
            for (size_t i = 0; i < open_list.size(); i++) {
                if (det[i]) { cls[open_list[i]] = "AU"; sat_relaxed[open_list[i]] = "sim"; relaxed_simulated++; }
                else still.push_back(open_list[i]);
            }
            open_list.swap(still);
        }
        unsat_list.swap(open_list);
        vector<int> result(unsat_list.size());
        vector<unique_ptr<Builder>> rel_builders;
        for (int t = 0; t < threads; t++) rel_builders.emplace_back(new Builder(m, RELAXED, relaxed_info));
        parallel_for((int)unsat_list.size(), threads, [&](int i, int t) {
            Builder& builder = *rel_builders[t];
            bool st = false;
            result[i] = builder.run(m.faults[unsat_list[i]], conflicts, st);
        });
        for (size_t i = 0; i < unsat_list.size(); i++) {
            int fi = unsat_list[i];
            if (cls[fi] != "UD") continue;   // detected meanwhile by a later pattern (cannot happen if unsat)
            if (result[i] == 0) { cls[fi] = "UT"; sat_relaxed[fi] = "unsat"; }
            else if (result[i] == 1) { cls[fi] = "AU"; sat_relaxed[fi] = "sat"; }
            else { cls[fi] = "AU"; sat_relaxed[fi] = "aborted"; relaxed_aborted++; }
        }
    }
    fprintf(stderr, "faultsim: relaxed check of %zu untestable faults done (%.1f s)\n", unsat_list.size(), elapsed());

    // 5. Reverse-order compaction: simulate the blocks from the last to the
    // first and keep only the patterns that detect a fault not yet seen.
    {
        vector<int> list;
        for (int i = 0; i < nf; i++) if (cls[i] == "DT") list.push_back(i);
        vector<W> kept_bits(blocks.size(), 0);
        for (long b = (long)blocks.size() - 1; b >= 0 && !list.empty(); b--) {
            if (!useful[b]) continue;
            vector<W> words = blocks[b].random ? words_for(CAPTURE, blocks[b].seed) : blocks[b].words;
            Values g;
            good_sim(m, CAPTURE, words, g);
            vector<W> det(list.size(), 0);
            parallel_for((int)list.size(), threads, [&](int i, int t) {
                det[i] = sim_fault(m, m.faults[list[i]], CAPTURE, g, ALL, ctx[t]);
            });
            // prefer patterns already kept, then the highest bit
            vector<int> still;
            for (size_t i = 0; i < list.size(); i++) {
                if (!det[i]) { still.push_back(list[i]); continue; }
                W d = det[i] & kept_bits[b];
                int bit = d ? 63 - __builtin_clzll(d) : 63 - __builtin_clzll(det[i]);
                kept_bits[b] |= W(1) << bit;
                pattern[list[i]] = b * 64 + bit;
            }
            list.swap(still);
        }
        long before = 0, after = 0;
        for (size_t b = 0; b < blocks.size(); b++) {
            before += __builtin_popcountll(useful[b]);
            after += __builtin_popcountll(kept_bits[b]);
        }
        for (int fi : list) cls[fi] = "UC";   // lost on the way: re-simulation would not confirm it
        fprintf(stderr, "faultsim: reverse-order compaction %ld -> %ld patterns, %zu faults lost (%.1f s)\n",
                before, after, list.size(), elapsed());
        useful = kept_bits;
    }

    // 6. Patterns: only those that detect a fault first
    string pattern_path = outdir + "/patterns.txt";
    long kept = 0, kept_random = 0;
    vector<long> renumber(blocks.size() * 64, -1);
    {
        FILE* out = fopen(pattern_path.c_str(), "w");
        if (!out) die("cannot write " + pattern_path);
        fprintf(out, "# Stuck-at capture patterns. One line a pattern:\n");
        fprintf(out, "# <number> L <load bits of chain 0> ... <chain N-1> I <input bits> U <unload of chain 0> ... O <output bits>\n");
        fprintf(out, "# Chain bits are in chain order (the element next to scan_in first); see patterns.map.\n");
        fprintf(out, "# X in U or O: not to be compared.\n");
        for (size_t b = 0; b < blocks.size(); b++) {
            if (!useful[b]) continue;
            vector<W> words = blocks[b].random ? words_for(CAPTURE, blocks[b].seed) : blocks[b].words;
            Values g;
            good_sim(m, CAPTURE, words, g);
            for (int bit = 0; bit < 64; bit++) {
                if (!((useful[b] >> bit) & 1)) continue;
                renumber[b * 64 + bit] = kept;
                string line = to_string(kept) + " L";
                auto field = [](string& text, const string& bits) { text += ' '; text += bits.empty() ? "-" : bits; };
                for (auto& chain : m.chains) {
                    string bits;
                    // --tamper writes every load bit inverted, which re-simulation must catch
                    for (auto& e : chain) bits += (((words[e.first] >> bit) & 1) ^ tamper) ? '1' : '0';
                    field(line, bits);
                }
                line += " I";
                {
                    string bits;
                    for (int s : m.pis) bits += ((words[s] >> bit) & 1) ? '1' : '0';
                    field(line, bits);
                }
                line += " U";
                auto expect = [&](int sink) {
                    int net = m.sink_net[sink];
                    if (!m.sink_obs[sink][CAPTURE]) return 'X';
                    if ((g.one[net] >> bit) & 1) return '1';
                    if ((g.zero[net] >> bit) & 1) return '0';
                    return 'X';
                };
                for (auto& chain : m.chains) {
                    string bits;
                    for (auto& e : chain) bits += expect(e.second);
                    field(line, bits);
                }
                line += " O";
                {
                    string bits;
                    for (int s : m.pos) bits += expect(s);
                    field(line, bits);
                }
                fprintf(out, "%s\n", line.c_str());
                kept++;
                if (blocks[b].random) kept_random++;
            }
        }
        fclose(out);
    }
    for (int i = 0; i < nf; i++)
        if (cls[i] == "DT") pattern[i] = renumber[pattern[i]];

    // 6. Re-simulation from the pattern file: every DT fault must be detected
    // by the patterns as written, and the expected values must agree.
    long verify_missing = 0, verify_mismatch = 0;
    {
        // Which source a load bit and an input bit set
        vector<int> load_src;
        for (auto& chain : m.chains) for (auto& e : chain) load_src.push_back(e.first);
        ifstream in(pattern_path);
        string line;
        vector<string> lines;
        while (getline(in, line)) if (!line.empty() && line[0] != '#') lines.push_back(line);
        vector<int> todo;
        for (int i = 0; i < nf; i++) if (cls[i] == "DT") todo.push_back(i);
        vector<char> seen_ok(nf, 0);
        for (size_t start = 0; start < lines.size(); start += 64) {
            size_t count = min<size_t>(64, lines.size() - start);
            vector<W> words(m.src_net.size(), 0);
            vector<vector<string>> fields(count);
            for (size_t k = 0; k < count; k++) {
                istringstream ss(lines[start + k]);
                string tok;
                while (ss >> tok) fields[k].push_back(tok == "-" ? string() : tok);
                size_t c = m.chains.size();
                // number L c0..c(c-1) I pis U c0..c(c-1) O pos
                if (fields[k].size() != 2 * c + 7) die("pattern line with the wrong number of fields");
                size_t li = 0;
                for (size_t ch = 0; ch < c; ch++) {
                    const string& bits = fields[k][2 + ch];
                    if (bits.size() != m.chains[ch].size()) die("pattern chain length mismatch");
                    for (size_t e = 0; e < bits.size(); e++, li++)
                        if (bits[e] == '1') words[load_src[li]] |= W(1) << k;
                }
                const string& pi = fields[k][3 + c];
                if (pi.size() != m.pis.size()) die("pattern input count mismatch");
                for (size_t p = 0; p < pi.size(); p++) if (pi[p] == '1') words[m.pis[p]] |= W(1) << k;
            }
            W mask = count == 64 ? ALL : ((W(1) << count) - 1);
            Values g;
            good_sim(m, CAPTURE, words, g);
            for (size_t k = 0; k < count; k++) {
                size_t c = m.chains.size();
                auto check = [&](int sink, char e) {
                    int net = m.sink_net[sink];
                    char v = !m.sink_obs[sink][CAPTURE] ? 'X' : ((g.one[net] >> k) & 1) ? '1' : ((g.zero[net] >> k) & 1) ? '0' : 'X';
                    if (v != e) verify_mismatch++;
                };
                for (size_t ch = 0; ch < c; ch++) {
                    const string& bits = fields[k][5 + c + ch];
                    for (size_t e = 0; e < bits.size(); e++) check(m.chains[ch][e].second, bits[e]);
                }
                const string& po = fields[k][6 + 2 * c];
                for (size_t p = 0; p < po.size(); p++) check(m.pos[p], po[p]);
            }
            vector<W> det(todo.size(), 0);
            parallel_for((int)todo.size(), threads, [&](int i, int t) {
                det[i] = sim_fault(m, m.faults[todo[i]], CAPTURE, g, mask, ctx[t]);
            });
            vector<int> left;
            for (size_t i = 0; i < todo.size(); i++) if (!det[i]) left.push_back(todo[i]);
            todo.swap(left);
        }
        verify_missing = (long)todo.size();
        for (int fi : todo) cls[fi] = "UC";
    }
    fprintf(stderr, "faultsim: re-simulation of %zu patterns: %ld detected faults not confirmed, %ld expected values differ (%.1f s)\n",
            (size_t)kept, verify_missing, verify_mismatch, elapsed());

    // 7. Results. For a fault the capture model cannot see, the first point
    // it reaches that only the relaxed view observes tells why.
    vector<int> reached(nf, -1);
    parallel_for(nf, threads, [&](int i, int t) {
        if (cls[i] != "AU" && cls[i] != "AB" && cls[i] != "UT") return;
        const Fault& f = m.faults[i];
        vector<int> stack;
        if (f.kind == 'S') stack.push_back(f.net);
        else for (auto& p : f.pairs) stack.push_back(m.out[p.first]);
        Context& c = ctx[t];
        if (++c.cur == 0x7fffffff) { fill(c.stamp.begin(), c.stamp.end(), 0); c.cur = 1; }
        size_t head = 0;
        while (head < stack.size()) {
            int net = stack[head++];
            if (c.stamp[net] == c.cur) continue;
            c.stamp[net] = c.cur;
            if (m.obs[RELAXED][net] && !m.obs[CAPTURE][net]) { reached[i] = net; return; }
            for (int j = m.fo_beg[net]; j < m.fo_beg[net + 1]; j++) stack.push_back(m.out[m.fo[j]]);
        }
    });
    {
        FILE* out = fopen((outdir + "/faults.out").c_str(), "w");
        if (!out) die("cannot write faults.out");
        for (int i = 0; i < nf; i++)
            fprintf(out, "%d %s %ld %s %s %d\n", i, cls[i].c_str(), pattern[i], sat_capture[i].c_str(),
                    sat_relaxed[i].c_str(), reached[i]);
        fclose(out);
        FILE* sum = fopen((outdir + "/summary.txt").c_str(), "w");
        fprintf(sum, "faults %d\npatterns %ld\npatterns_random %ld\npatterns_sat %ld\nrandom_blocks %d\n"
                "sat_calls %ld\nsat_found %ld\nsat_unsat %ld\nsat_aborted %ld\nstructural %ld\n"
                "relaxed_aborted %ld\nrelaxed_simulated %ld\nmerge_calls %ld\nmerged_faults %ld\nunconfirmed %ld\nverify_missing %ld\nverify_mismatch %ld\n"
                "time_random %.1f\ntime_sat %.1f\ntime_total %.1f\nthreads %d\nconflicts %ld\nseed %llu\n",
                nf, kept, kept_random, kept - kept_random, random_done, sat_calls, sat_found, sat_unsat,
                sat_aborted, structural_count, relaxed_aborted, relaxed_simulated,
                accumulate(merge_calls.begin(), merge_calls.end(), 0L), merged_faults, unconfirmed, verify_missing, verify_mismatch,
                t_random, t_sat, elapsed(), threads, conflicts, (unsigned long long)seed);
        fclose(sum);
    }
    return 0;
}
