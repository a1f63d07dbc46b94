import sys

from model.order import COMPONENTS, BAND_NAMES, beat_counts, component_width, precinct_beats


def report(width):
    lines = ["width %d: %d beats a precinct, %g cycles a line at one beat a cycle"
             % (width, precinct_beats(width), precinct_beats(width) / 2)]
    for component in range(COMPONENTS):
        counts = beat_counts(component_width(width, component))
        lines.append("  %s: " % ("Y", "Cb", "Cr")[component]
                     + ", ".join("%s %d" % (BAND_NAMES[band], counts[band]) for band in sorted(counts)))
    return lines


if __name__ == "__main__":
    widths = [int(arg) for arg in sys.argv[1:]] or [3840, 1920, 1280]
    for width in widths:
        print("\n".join(report(width)))
