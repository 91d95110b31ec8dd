# Buffers and gates that repair put on ingress nets join the ingress group. New cells belong to
# no group, so the fence would push them out and stretch the very nets they repair.

set block [ord::get_db_block]
set group [$block findGroup ingress]
if {$group eq "NULL"} {
    error "fence_join.tcl: no ingress group"
}

set joined 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
            continue
        }
        set inside 1
        set linked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[$other_inst getGroup] eq $group} {
                    set linked 1
                } else {
                    set inside 0
                    break
                }
            }
            if {!$inside} {
                break
            }
        }
        if {$inside && $linked} {
            $group addInst $inst
            incr joined
            set changed 1
        }
    }
}
utl::info FLW 903 "fence_join: $joined cells joined the ingress group"
