# Layer capacitance fitted over every net, and how each set predicts clock and signal nets
import sys
import numpy as np

folder = sys.argv[1] + "/"
layers = ["M2", "M3", "M4", "M5", "M6"]
platform = {"M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}
clock_fit = {"M2": 0.1535, "M3": 0.1852, "M4": 0.1561, "M5": 0.1553, "M6": 0.1420, "M7": 0.147030}
lengths = {}
for line in open(folder + "all_WC.grt_layers"):
    fields = line.split()
    lengths[fields[0]] = {fields[i]: float(fields[i + 1]) for i in range(1, len(fields), 2)}
extracted = {line.split()[0]: float(line.split()[1]) for line in open(folder + "spef2_WC.extracted.signal_caps")}
clock_names = set(line.split()[0] for line in open(folder + "grt_WC.clock_nets"))
extracted.update({line.split()[0]: float(line.split()[1]) for line in open(folder + "spef_WC.extracted.net_caps")})
names = sorted(set(lengths) & set(extracted))
matrix = np.array([[lengths[name].get(layer, 0.0) for layer in layers + ["M7"]] for name in names])
cap = np.array([extracted[name] for name in names])
is_clock = np.array([name in clock_names for name in names])
target = cap - matrix[:, -1] * platform["M7"]
coefficients, *_ = np.linalg.lstsq(matrix[:, :-1], target, rcond=None)
joint = dict(zip(layers, coefficients))
joint["M7"] = platform["M7"]
print("fit_joint: every net (%d, %d clock):" % (len(names), is_clock.sum()), " ".join("%s %.4f (%.3f)" % (l, joint[l], joint[l] / platform[l]) for l in layers))
for title, values in (("platform", platform), ("clock fit", clock_fit), ("joint fit", joint)):
    prediction = matrix @ np.array([values[l] for l in layers + ["M7"]])
    parts = []
    for group, mask in (("clock", is_clock), ("signal", ~is_clock), ("signal over 10 fF", (~is_clock) & (prediction > 10)), ("signal 1-10 fF", (~is_clock) & (prediction > 1) & (prediction <= 10))):
        parts.append("%s %.3f" % (group, cap[mask].sum() / prediction[mask].sum()))
    print("fit_joint: extracted over estimate with %-9s: %s" % (title, ", ".join(parts)))
