source [file dirname [info script]]/platform.tcl
read_lef $tech_lef
foreach lef [list {*}$cell_lefs {*}$macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The view is drawn once the viewer is up, with no window shown.
proc draw_picture {} {
    set view $::env(PICTURE_VIEW)
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    # The layout view gives each unit's cells a colour of their own. The viewer has eight highlight
    # colours, so the input stage and the clock and reset cells stay grey. The congestion view is the heat
    # map of OpenROAD's own global router on the same placement.
    switch $view {
        layout {
            foreach unit {u_autocorr u_search u_buffer u_derotator u_xcorr u_estimator u_gearbox u_ring} index {0 1 2 3 4 5 6 7} {
                select -type Inst -name "$unit*" -highlight $index
            }
        }
        routing {
            gui::set_display_controls "Layers/*" visible true
            gui::set_display_controls "Shape Types/Routing/*" visible true
            gui::set_display_controls "Nets/*" visible true
            gui::set_display_controls "Nets/Power" visible false
            gui::set_display_controls "Nets/Ground" visible false
        }
        congestion {
            set_routing_layers -signal M2-M7
            global_route -allow_congestion
            gui::set_display_controls "Heat Maps/Routing Congestion" visible true
            gui::set_heatmap Routing ShowLegend 1
            gui::set_heatmap Routing rebuild
        }
        default { error "picture: unknown view $view" }
    }
    save_image -resolution $::env(PICTURE_RESOLUTION) [file normalize $::env(PICTURE_PNG)]
}
gui::show draw_picture false
