# ----------------------------------------------------------------
# klayout_layout.py
# ASAP7 technology and LEF loading for KLayout
# ----------------------------------------------------------------

import os

import pya

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform_dir, "lef")
gds_dir = os.path.join(platform_dir, "gds")


def cell_gds(flavour):
    return os.path.join(gds_dir, "asap7sc7p5t_28_%s_220121a.gds" % flavour)


# The technology names its LEF relative to the DEF's folder, and a DEF
# read from anywhere else loses its vias with a warning only. Every LEF
# is therefore given by its full path, macro abstracts included.
def load_technology(flavours, macro_lefs=""):
    technology = pya.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    for flavour in flavours.split():
        lef_files.append(os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour))
    lef_files += [os.path.abspath(path) for path in macro_lefs.split()]
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    return technology, options
