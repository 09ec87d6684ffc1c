source [file join tools hooks [file tail [info script]]]

# MEMORY CLOCK BUFFERS OF THE HOLD QUEUE
# Each memory's clock buffer takes the master of its nearest leaf buffer and stands at the
# memory's clock pin, beside the memory's own supply pins. At the hold-queue register files a
# BUFx12f there drew enough current to raise the static drop of the workload over 3% in two
# rows, so these buffers are held to BUFx4, as in revision A's layout.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_macro_* [$inst getName]]} {
    continue
  }
  set to_register_file 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach sink [[$iterm getNet] getITerms] {
        if {[[[$sink getInst] getMaster] getName] eq "fakeregfile_64x64"} {
          set to_register_file 1
        }
      }
    }
  }
  set master [[$inst getMaster] getName]
  if {$to_register_file && [regsub {^BUFx[0-9]+f?_} $master BUFx4_ smaller] && $smaller ne $master} {
    replace_cell [$inst getName] $smaller
    incr resized
  }
}
puts "hold-queue memory clock buffers held to BUFx4: $resized"
