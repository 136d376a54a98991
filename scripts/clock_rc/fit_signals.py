# Signal-net capacitance per layer: extraction against global-route length
import sys
import numpy as np

folder = sys.argv[1] + "/"
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
platform_cap = {"M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}
lengths = {}
for line in open(folder + "all_WC.grt_layers"):
    fields = line.split()
    lengths[fields[0]] = {fields[i]: float(fields[i + 1]) for i in range(1, len(fields), 2)}
extracted = {line.split()[0]: float(line.split()[1]) for line in open(folder + "spef2_WC.extracted.signal_caps")}
names = sorted(set(lengths) & set(extracted))
matrix = np.array([[lengths[name].get(layer, 0.0) for layer in layers] for name in names])
cap = np.array([extracted[name] for name in names])
estimate = matrix @ np.array([platform_cap[layer] for layer in layers])
print("fit_signals: %d signal nets, global-route length per layer (um):" % len(names), {layer: round(matrix[:, i].sum()) for i, layer in enumerate(layers)})
for title, mask in (("all signal nets", estimate >= 0), ("signal nets over 10 fF", estimate > 10), ("signal nets over 3 fF", estimate > 3)):
    coefficients, *_ = np.linalg.lstsq(matrix[mask], cap[mask], rcond=None)
    print("fit_signals: %s (%d), extracted %.0f fF, estimate %.0f fF" % (title, mask.sum(), cap[mask].sum(), estimate[mask].sum()))
    print("  " + " ".join("%s %.4f (%.3f)" % (layer, value, value / platform_cap[layer]) for layer, value in zip(layers, coefficients)))
    print("  length per layer:", {layer: round(matrix[mask, i].sum()) for i, layer in enumerate(layers)})
