import sys

# a copy of an abstract with Metal1 to Metal4 covered over the whole die and
# no cut-out in the outline, as the bloated abstract has them
source, copy = sys.argv[1:3]
lines = open(source).readlines()
size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
width, height = size[1], size[3]

output = []
inside = False
layer = None
for line in lines:
    words = line.split()
    if words == ["OBS"]:
        inside = True
        output.append(line)
        for name in ("Metal1", "Metal2", "Metal3", "Metal4"):
            output.append(f"    LAYER {name} ;\n      RECT 0 0 {width} {height} ;\n")
        continue
    if inside and words[:1] == ["LAYER"]:
        layer = words[1]
    if inside and words == ["END"]:
        inside = False
    if inside and layer == "OVERLAP":
        continue
    output.append(line)
open(copy, "w").writelines(output)
