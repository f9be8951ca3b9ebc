source flow/settings.tcl
source flow/common.tcl

# Each flavour's rows take its own fillers, whose implant matches.
set fill_cells {}
foreach flavour $flavours {
  lappend fill_cells FILLER_ASAP7_75t_[string map {VT {}} $flavour] FILLERxp5_ASAP7_75t_[string map {VT {}} $flavour]
}
set picture_scale 0.2

# pictures
# The router draws none, so a stage runs this file again in openroad with FINISH_PICTURE naming the stage
# whose DEF it draws: the layout without fill, and its clock nets and clock cells alone.
if {[info exists ::env(FINISH_PICTURE)]} {
  set stage $::env(FINISH_PICTURE)
  read_lef $tech_lef
  foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $flow_dir/$stage.def
  proc draw {stage} {
    global report_dir picture_scale
    set folder [file normalize $report_dir]
    gui::fit
    gui::set_display_controls "*" visible false
    foreach control {Layers/* Nets/* Instances/* "Shape Types/*" "Misc/Scale bar"} {
      gui::set_display_controls $control visible true
    }
    foreach control {"Instances/Physical/*" Nets/Power Nets/Ground} {
      gui::set_display_controls $control visible false
    }
    save_image -resolution $picture_scale $folder/$stage.png
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Layers/M1" visible false
    save_image -resolution $picture_scale $folder/${stage}_clock.png
  }
  gui::show "draw $stage" false
  exit
}

open_stage 10_eco
run_hooks finish

# fill
# Decap cells placed after routing can break spacing to the wires, so the rows get plain fillers.
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies 1
check_macros
save_stage 11_final
write_verilog $flow_dir/11_final.v

# GDS
# KLayout reads the DEF with the technology's layer map and then the kit's cell layouts into the cells that
# it made. Every standard cell must find its layout there. The macros have none and stay empty, as the black
# boxes that sign-off takes them for.
set lefs [list $tech_lef]
foreach flavour $flavours {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
set layouts [lmap flavour $flavours {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir [string map {VT {}} $flavour]}]
set merge {
import sys
import klayout.db as db

def_file, gds_file, technology_file, lefs, layouts, macros = sys.argv[1:7]
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

drawn = set()
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in layouts.split(","):
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
    layout.read(path, cell_options)

used = set(layout.cell(index).name for index in top.called_cells())
# cells that KLayout makes for the DEF's vias begin with VIA_
missing = sorted(name for name in used - drawn - set(macros.split(",")) if not name.startswith("VIA_"))
if missing:
    sys.exit("no layout for " + ", ".join(missing[:20]))
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_file)
print("wrote %s with %d cells below %s" % (gds_file, len(used), top.name))
}
exec $::env(PYTHON_EXE) - [file normalize $flow_dir/11_final.def] [file normalize $flow_dir/11_final.gds] \
  $platform_dir/KLayout/asap7.lyt [join $lefs ,] [join $layouts ,] [join $macro_masters ,] << $merge >@ stdout 2>@ stderr

exec env QT_QPA_PLATFORM=offscreen FINISH_PICTURE=11_final openroad -no_splash -no_init -exit [info script] >@ stdout 2>@ stderr
