# Marks a picture as generated: the note names the script and the layout it was drawn from.
# The note goes into a tEXt chunk right after the PNG signature and header, which take 33 bytes.
proc mark_generated {path text} {
  set file [open $path rb]
  set png [read $file]
  close $file
  set data "Comment\0$text"
  set chunk [binary format Ia*a*I [string length $data] tEXt $data [zlib crc32 tEXt$data]]
  set file [open $path wb]
  puts -nonewline $file "[string range $png 0 32]$chunk[string range $png 33 end]"
  close $file
}
