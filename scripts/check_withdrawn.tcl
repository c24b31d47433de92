set withdrawn fakeregfile_128x64
set files [split [string trim $::env(CHECK_FILES)]]
if {![llength $files]} {
    puts "check_withdrawn: FAIL, no file to check"
    exit 1
}

set found {}
set databases 0
foreach path $files {
    if {![file isfile $path]} {
        puts "check_withdrawn: FAIL, $path is missing"
        exit 1
    }
    switch -glob -- $path {
        *.odb {
            # a session holds one database
            if {[incr databases] > 1} {
                puts "check_withdrawn: FAIL, give one database a run"
                exit 1
            }
            read_db $path
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] getName] eq $withdrawn} {
                    lappend found "$path: [$inst getName]"
                }
            }
        }
        *.v - *.def {
            set channel [open $path]
            set number 0
            while {[gets $channel line] >= 0} {
                incr number
                if {[regexp "\\m$withdrawn\\M" $line]} {
                    lappend found "$path:$number: [string trim $line]"
                }
            }
            close $channel
        }
        default {
            puts "check_withdrawn: FAIL, $path is no netlist (.v), DEF or database (.odb)"
            exit 1
        }
    }
}

if {[llength $found]} {
    puts "check_withdrawn: FAIL, $withdrawn is used:"
    puts [join [lrange $found 0 19] \n]
    exit 1
}
puts "check_withdrawn: PASS, no $withdrawn in [llength $files] files"
