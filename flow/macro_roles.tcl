# Each SRAM is known by its master and by the unit that holds it: bank<n>_low, bank<n>_high, freelist, link and
# descriptor.
proc macro_roles {block} {
    set roles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set kind [$master getName]
        if {[regexp {u_bank([0-3])\..*u_(low|high)\.} $name -> bank half] && [string match *_1P_512x64_* $kind]} {
            set role bank${bank}_$half
        } elseif {[string match *u_freelist* $name] && [string match *_2P_512x16_* $kind]} {
            set role freelist
        } elseif {[string match *u_link* $name] && [string match *_2P_512x16_* $kind]} {
            set role link
        } elseif {[string match *u_desc* $name] && [string match *_2P_512x32_* $kind]} {
            set role descriptor
        } else {
            error "macro $name ($kind) has no place in the floorplan"
        }
        if {[dict exists $roles $role]} {
            error "two macros claim the place of $role"
        }
        dict set roles $role $inst
    }
    if {[dict size $roles] != 11} {
        error "expected 11 macros, found [dict size $roles]: [dict keys $roles]"
    }
    return $roles
}
