// Each component takes its own instance, kept apart through synthesis, so
// that no gate drives the fallback values of every pixel.
(* keep_hierarchy *)
module dsc_fallback_select (
  input  logic ich_allowed,
  input  logic ich_cheaper,
  input  logic ich_fits,
  input  logic m_fits,
  output logic forced,
  output logic indexed
);

  logic other_ich;
  logic other_fits;

  assign other_ich = ich_allowed && ich_cheaper;
  assign other_fits = other_ich ? ich_fits : m_fits;
  assign forced = !other_fits;
  assign indexed = other_ich && other_fits;

endmodule
