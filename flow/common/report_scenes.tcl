# Slack by scene, filed under the name in stage

set scene_report [open $results/reports/$stage.scenes.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
        with_output_to_variable text {report_checks -scenes $scene -path_delay $side -group_path_count 1 -format end}
        set slacks [regexp -all -inline -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text]
        set worst [tcl::mathfunc::min {*}[lmap {whole slack} $slacks { set slack }]]
        puts $scene_report [format "%s %s %.3f" $scene [dict get {max setup min hold} $side] $worst]
    }
}
close $scene_report
set scene_report [open $results/reports/$stage.scenes.txt]
puts [read $scene_report]
close $scene_report
