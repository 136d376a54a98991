# Endpoint slack of the global-route estimates against extraction
import sys
import numpy as np

def read(path, column):
    table = {}
    for line in open(path):
        fields = line.split()
        try:
            table[fields[0]] = float(fields[column])
        except ValueError:
            pass
    return table

for corner, column, check in (("WC", 1, "setup"), ("WC", 2, "hold"), ("BC", 2, "hold")):
    extracted = read("clock-rc-1_%s.extracted.endpoints" % corner, column)
    for label in sys.argv[1:]:
        estimate = read("clock-rc-1_%s.%s.endpoints" % (corner, label), column)
        names = [n for n in extracted if n in estimate and abs(extracted[n]) < 1e5 and abs(estimate[n]) < 1e5]
        e = np.array([extracted[n] for n in names])
        g = np.array([estimate[n] for n in names])
        critical = e < (100 if check == "setup" else 50)
        difference = g[critical] - e[critical]
        print("%s %s %-12s %5d endpoints under %d ps extracted: estimate minus extracted mean %+.1f ps, rms %.1f, 10th %+.1f, 90th %+.1f; extracted below 0: %d, estimate below 0: %d" % (
            corner, check, label, critical.sum(), 100 if check == "setup" else 50, difference.mean(), np.sqrt((difference ** 2).mean()),
            np.percentile(difference, 10), np.percentile(difference, 90), (e < 0).sum(), (g < 0).sum()))
