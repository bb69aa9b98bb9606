# Layout picture of a DEF: klayout -zz -r flow/snapshot.py -rd def=IN.def -rd image=OUT.png
import os
import re
import pya

platform = "/opt/orfs/flow/platforms/asap7/lef"
lefs = ["asap7_tech_1x_201209.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]
lefs += ["%s.lef" % ram for ram in ("fakeram_256x128", "fakeram7_256x32", "fakeram7_64x28", "fakeram7_64x256")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, lef) for lef in lefs]

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# The supply mesh and the via stacks would hide the cells, so only M1 to M4 are shown.
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if re.match(r"^(M[5-9]|V[4-9]|Pad)", node.source_name or node.name or ""):
        node.visible = False
    layers.next()

view.zoom_fit()
view.save_image(image, 2400, 1000)
