# Clock-net capacitance per layer: extraction against global-route and routed lengths
import sys
import numpy as np

folder = sys.argv[1] + "/"
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
platform_cap = {"M1": 1e-10, "M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}

def read_pairs(path, skip):
    table = {}
    for line in open(path):
        fields = line.split()
        values = fields[1 + skip:]
        table[fields[0]] = {values[i]: float(values[i + 1]) for i in range(0, len(values), 2)}
    return table

def read_caps(path):
    return {line.split()[0]: (float(line.split()[1]), int(line.split()[2])) for line in open(path)}

global_lengths = read_pairs(folder + "grt_WC.grt_layers", 0)
routed_lengths = read_pairs(folder + "route_layers.txt", 2)
estimated = read_caps(folder + "grt_WC.platform.net_caps")
extracted = read_caps(folder + "spef_WC.extracted.net_caps")
names = sorted(set(global_lengths) & set(routed_lengths) & set(estimated) & set(extracted))
print("fit: %d clock nets in all four files" % len(names))

global_matrix = np.array([[global_lengths[name].get(layer, 0.0) for layer in layers] for name in names])
routed_matrix = np.array([[routed_lengths[name].get(layer, 0.0) for layer in layers] for name in names])
estimated_cap = np.array([estimated[name][0] for name in names])
extracted_cap = np.array([extracted[name][0] for name in names])
pins = np.array([extracted[name][1] for name in names])

print("fit: length per layer over the clock nets (um), global route / routed / ratio")
for index, layer in enumerate(layers):
    g = global_matrix[:, index].sum()
    r = routed_matrix[:, index].sum()
    print("  %s %10.1f %10.1f %6.3f" % (layer, g, r, r / g if g else 0))
print("  all %9.1f %10.1f" % (global_matrix.sum(), routed_matrix.sum()))
check = global_matrix @ np.array([platform_cap[layer] for layer in layers])
print("fit: estimate rebuilt from lengths %.1f fF, estimate read %.1f fF" % (check.sum(), estimated_cap.sum()))
print("fit: wire capacitance of the clock nets, estimate %.1f fF, extracted %.1f fF, ratio %.3f" % (estimated_cap.sum(), extracted_cap.sum(), extracted_cap.sum() / estimated_cap.sum()))

# Nets by kind
def kind(name):
    if name in ("clk",):
        return "port"
    if name.startswith("clock_trunk") or name.startswith("clock_tap") or name.startswith("clock_register_root") or name.startswith("clock_gate_feed"):
        return "trunk, taps, feeds"
    return "register tree"
for group in ("port", "trunk, taps, feeds", "register tree"):
    mask = np.array([kind(name) == group for name in names])
    if mask.sum() == 0:
        continue
    print("fit: %-20s %4d nets, estimate %8.1f fF, extracted %8.1f fF, ratio %.3f, global %8.1f um routed %8.1f um" % (
        group, mask.sum(), estimated_cap[mask].sum(), extracted_cap[mask].sum(), extracted_cap[mask].sum() / estimated_cap[mask].sum(),
        global_matrix[mask].sum(), routed_matrix[mask].sum()))

# Net-level scatter of extracted over estimated capacitance, nets over 2 fF
big = estimated_cap > 2.0
ratio = extracted_cap[big] / estimated_cap[big]
print("fit: extracted / estimate per net (%d nets over 2 fF): median %.3f, 10th %.3f, 90th %.3f, min %.3f, max %.3f" % (
    big.sum(), np.median(ratio), np.percentile(ratio, 10), np.percentile(ratio, 90), ratio.min(), ratio.max()))
ratio_length = routed_matrix[big].sum(axis=1) / global_matrix[big].sum(axis=1)
print("fit: routed / global-route length per net: median %.3f, 10th %.3f, 90th %.3f" % (
    np.median(ratio_length), np.percentile(ratio_length, 10), np.percentile(ratio_length, 90)))

# Least squares per layer, without intercept; layers with little length are tied to the platform value
def fit(matrix, title):
    used = [i for i, layer in enumerate(layers) if matrix[:, i].sum() > 0.02 * matrix.sum()]
    fixed = [i for i in range(len(layers)) if i not in used]
    target = extracted_cap - matrix[:, fixed] @ np.array([platform_cap[layers[i]] for i in fixed])
    coefficients, residual, rank, _ = np.linalg.lstsq(matrix[:, used], target, rcond=None)
    prediction = matrix[:, used] @ coefficients + matrix[:, fixed] @ np.array([platform_cap[layers[i]] for i in fixed])
    error = prediction - extracted_cap
    print("fit: %s, layers fitted %s" % (title, [layers[i] for i in used]))
    for i, value in zip(used, coefficients):
        print("  %s %.4f fF/um (platform %.4f, ratio %.3f)" % (layers[i], value, platform_cap[layers[i]], value / platform_cap[layers[i]]))
    print("  sum predicted %.1f fF, extracted %.1f fF; per-net rms error %.3f fF, nets over 2 fF rms relative %.3f" % (
        prediction.sum(), extracted_cap.sum(), np.sqrt((error ** 2).mean()), np.sqrt(((error[big] / extracted_cap[big]) ** 2).mean())))
    return {layers[i]: v for i, v in zip(used, coefficients)}

fit(routed_matrix, "extracted against routed length")
fit(global_matrix, "extracted against global-route length")
