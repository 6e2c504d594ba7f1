#!/usr/bin/env python3
"""Copy of a SPEF without the nets named in a list, for the ECO (flow/eco.tcl): the nets that
the ECO changes are estimated, and every other net keeps its extraction.

    python3 flow/spef_drop.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name per line, as OpenROAD names it (no escapes). The SPEF's name map
is kept whole and each *D_NET section of a listed net is left out; a listed net that the map
does not name is new since the extraction and is counted. The script fails on a SPEF without
a name map or nets, and when no listed net is found at all.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop.py IN.spef NETS.txt OUT.spef")
    source, listing, target = sys.argv[1:]
    with open(listing) as stream:
        wanted = {line.strip().replace("\\", "") for line in stream if line.strip()}
    with open(source) as stream:
        text = stream.read()
    index = {}
    map_start = text.find("*NAME_MAP")
    map_end = text.find("*D_NET")
    if map_start < 0 or map_end < 0:
        sys.exit(f"spef_drop: {source} has no name map or no net")
    for key, name in re.findall(r"^(\*\d+) (\S+)$", text[map_start:map_end], re.M):
        index[name.replace("\\", "")] = key
    new = sorted(name for name in wanted if name not in index)
    if wanted and len(new) == len(wanted):
        sys.exit(f"spef_drop: none of the {len(wanted)} listed nets is in {source}'s name map")
    dropped = {index[name] for name in wanted if name in index}
    head, body = text[:map_end], text[map_end:]
    sections = re.split(r"(?m)^(?=\*D_NET )", body)
    kept = [section for section in sections
            if not section.startswith("*D_NET ") or section.split(None, 2)[1] not in dropped]
    with open(target, "w") as stream:
        stream.write(head)
        stream.write("".join(kept))
    print(f"spef_drop: {len(sections) - len(kept)} nets left out of {target}, "
          f"{len(new)} listed nets new since the extraction")


if __name__ == "__main__":
    main()
